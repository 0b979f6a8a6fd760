# Placed database to DEF

read_db $::env(SBVH_DB)
write_def $::env(SBVH_DEF)
