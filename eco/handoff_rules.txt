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
  after   A core live flag, cleared by the reset and set again only after
          the core has copied the request toggle for a new align toggle,
          ends a pending access with pslverr. Such an access is never
          performed after the realignment.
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
  after   No order. Both reset inputs are asserted from power-up, each
          until four edges of its own clock have passed, and either may
          be released first. The crossing proof covers every check under
          this rule and fails when presetn is not asserted from power-up.
  source  Run record of the crossing proofs of the APB bridge

  rule    Spacing of core resets
  before  At least four pclk cycles, from a trace of the late-synchronizer
          proof of the 1.1 bridge.
  after   None. The crossing proof covers every sequence of core and APB
          resets of at least four edges of their own clock, for all eight
          port checks and the four bound checks.
  source  Run record of the crossing proofs of the APB bridge

section Clocks
  rule    Crossing registers
  before  pclk: request toggle, resync request and seen flag. core_clk:
          acknowledge toggle, resync answer and core-in-reset flag.
  after   pclk: request toggle and align toggle. core_clk: acknowledge
          toggle, align echo and core live flag. Every register path
          between the clocks keeps its 909 ps bound.
  source  APB bridge RTL of each release, and the crossing section of the
          block constraints

  rule    Clock ratio covered by the bridge proof
  before  Every pclk no faster than core_clk, with synchronizers that
          resolve in exactly two cycles.
  after   Any ratio in either direction, with late synchronizers, for all
          eight port checks and the four bound checks. The bridge bench passes at core_clk
          909 ps, 16 ns and 40 ns against pclk 10 ns, and 909 ps against
          pclk 50 ns.
  source  Run records of the crossing proofs and of the bridge bench
