# Copy of a routed database with a case's edits

read_db $::env(CHECK_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(CHECK_CASE)
write_db $::env(CHECK_COPY)
