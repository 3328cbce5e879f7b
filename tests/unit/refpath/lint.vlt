`verilator_config
// Shared package: constants unused by one unit, and a field named abort
lint_off -rule UNUSEDPARAM -file "*/fbc_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*/fbc_pkg.sv"
// rid and rlast are ignored by the specification, and bases are 32-byte aligned
lint_off -rule UNUSEDSIGNAL -file "*/fbc_ref_fetch.sv" -match "*m_ref_rid*"
lint_off -rule UNUSEDSIGNAL -file "*/fbc_ref_fetch.sv" -match "*m_ref_rlast*"
lint_off -rule UNUSEDSIGNAL -file "*/fbc_ref_fetch.sv" -match "*job_hdr_base*"
lint_off -rule UNUSEDSIGNAL -file "*/fbc_ref_fetch.sv" -match "*job_pay_base*"
