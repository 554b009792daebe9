read_db $::env(VIEW_DB)

# Every layer in use is blocked over the whole outline, so the chip reaches
# the block only at its pins and routes over it on M8 and M9.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
