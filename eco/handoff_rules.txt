# ------------------------------------------------------------------------------
# handoff_rules.txt    APB, reset and clock rules changed by the ECO
# ------------------------------------------------------------------------------
# Read by scripts/report_handoff_delta.py. Each rule has four keys, indented
# by two spaces: rule, before (release 1.1), after (release 1.2) and source.
# A line indented by four or more spaces continues the key above it.

section APB
  rule    Core reset seen by the APB side
  before  A core-in-reset flag, set by the reset and held until the APB
          side has seen it, ends a pending access with pslverr.
  after   The reset puts the core state in DEAD, and the APB side ends a
          pending access with pslverr whenever its synchronized copy of
          the state is not RUN. The access is not performed after the
          realignment.
  source  APB bridge RTL of each release (fbc_apb_bridge)

  rule    Read data of an answered access
  before  Taken two pclk cycles after the acknowledge last changed, with
          the acknowledge checked again in the settle cycle.
  after   Taken one pclk cycle after the acknowledge is seen, without a
          second check. The held read data has no reset, so a core reset
          in that cycle does not change it.
  source  APB bridge RTL of each release (fbc_apb_bridge)

section Resets
  rule    Power-up order
  before  core_rst_n stays asserted until presetn has been asserted for
          at least four pclk cycles.
  after   Still needed. Without it the four-state reset check leaves
          m_ref_arvalid unknown from 14.6 ns on a synthesized netlist of
          the ECO RTL, because the core side samples the align request
          before presetn has reset it.
  source  Integration Notes, section 3, and eco/check_reset_x.sh
          --power-up-rule=never

  rule    Spacing of core resets
  before  At least four pclk cycles, from a trace of the late-synchronizer
          proof of the 1.1 bridge.
  after   Not checked: the ECO bridge has no late-synchronizer proof yet.
  source  Integration Notes, section 3

section Clocks
  rule    Crossing registers
  before  pclk: request toggle, resync request and seen flag. core_clk:
          acknowledge toggle, resync answer and core-in-reset flag.
  after   pclk: request toggle and align request. core_clk: acknowledge
          toggle and the Gray-coded core state (DEAD, SEEN, RELEASE, RUN).
          Every register path between the clocks keeps its 909 ps bound.
  source  APB bridge RTL of each release, and the crossing section of the
          block constraints

  rule    Clock ratio covered by the bridge proof
  before  Every pclk no faster than core_clk, with synchronizers that
          resolve in exactly two cycles.
  after   Not proved for the ECO bridge yet.
  source  Run record of the late-synchronizer proofs of the APB bridge
