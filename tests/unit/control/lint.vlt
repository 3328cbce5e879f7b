`verilator_config
// Shared package: constants unused by one unit, and a field named abort
lint_off -rule UNUSEDPARAM -file "*/fbc_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*/fbc_pkg.sv"
// Register addresses are word addresses, so bits 1:0 are ignored
lint_off -rule UNUSEDSIGNAL -file "*/fbc_regs.sv" -match "*'reg_addr'[1:0]*"
