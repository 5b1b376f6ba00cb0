# the block's abstract with one M5 obstruction over the whole die, pins included, as
# write_abstract_lef -bloat_occupied_layers gives it
/^  OBS$/a\
    LAYER M5 ;\
     RECT  0 0 244.08 162 ;
