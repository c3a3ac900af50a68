# laypnr settings for the ECO's repair round on a routed database

# repair_timing options that move no cell and place nothing again
set ::repair_in_place {-skip_cell_moves -skip_placing_again}
