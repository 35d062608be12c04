# buffers added by the placement's repair carry no supply connection until
# the global connection rules are applied again
read_db $::env(CONNECT_DB)
global_connect
write_db $::env(CONNECT_DB)
