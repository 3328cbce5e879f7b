`verilator_config
// Shared package: constants unused by one unit, and a field named abort
lint_off -rule UNUSEDPARAM -file "*/fbc_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*/fbc_pkg.sv"
// Writer: bid is ignored, and the tile context fields that only the coding units use
lint_off -rule UNUSEDSIGNAL -file "*/fbc_writer.sv" -match "*m_out_bid*"
lint_off -rule UNUSEDSIGNAL -file "*/fbc_writer.sv" -match "*pk_ctx*"
