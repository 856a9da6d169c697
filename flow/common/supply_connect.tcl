# Cells that repair and the tree builder add join the supply nets by the grid's rules
global_connect
