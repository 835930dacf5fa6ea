# Write stage that never empties, so that a second store finds the path full
s/      writing_valid <= store_read;/      writing_valid <= store_read || writing_valid;/
