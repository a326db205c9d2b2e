# Fill and the hand-off views. Decap cells are left out, because they break rule M1.b of the kit.
filler_placement $fill_cells
global_connect
check_placement -verbose
set cells_legal 1
