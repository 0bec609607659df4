# GDS of the final database: the router merges the cells' layouts into one file. The
# memories' views come without a layout, so their cells stay empty.
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $::env(CELL_GDS) -allow_empty {fake.*} \
    $final/$::env(DESIGN).gds
