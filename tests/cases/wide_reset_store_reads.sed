# Store path that keeps reading through a core reset
s/assign store_read = /assign store_read = reset || /
