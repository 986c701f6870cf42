# DEF of a saved layout stage, for tools that cannot read its database

read_db $::env(LAYOUT_RESULTS)/$::env(STAGE).odb
write_def $::env(DEF_OUT)
