# Store path that writes zeros over the other half of the word
/assign merged/,/;/s/read_data\[bank\]\[[0-9]*:[0-9]*\]/120'd0/g
