tb/fakeram_256x64.sv
tb/icg_cell.sv
tb/logic_cells.sv
