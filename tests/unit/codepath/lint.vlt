`verilator_config
// Shared package: constants unused by one unit, and a field named abort
lint_off -rule UNUSEDPARAM -file "*/fbc_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*/fbc_pkg.sv"
