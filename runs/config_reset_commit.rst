Configuration reset meeting a commit
====================================

Stage: RTL, configuration crossing (runs bench_mend, config_old, config_new
and config_seeds).

A ``cfg_rst_n`` that falls just before the ``cfg_clk`` edge of a commit's
handshake (E) reaches the configuration registers over up to 8.0 ns. Where
it reached some live bytes before E and the AXI slave after it, the
committed set took new values for some bytes and defaults for others at E,
and ``pending`` rose. The core's two-flop flag of the pin was set only at
E + 2 or E + 3, so a tile start at E or E + 1 copied the mix into the
shadow registers. A sticky clear decided at E acted at E + 1. Zero-delay
simulation resets every register at once, so no bench run had shown it.

The fix registers the commit (``capture``) and the sticky clears
(``clear_request``) for one ``cfg_clk`` cycle before they act, and flags the
capture edge to the core (``settling``) for two core cycles, in which no
shadow copy is taken, through ``pending`` or through the reload after a core
reset (commit 3144495). A request decided at E is then captured a cycle
later, with every live register in reset, and a set captured at E itself is
covered until the core's flag is set.

The configuration unit bench models the skew with forces (doc/verification.rst,
Configuration unit bench). On the RTL before the fix:

::

   FAIL 150192000: pending, reset at E+0, tile start at E+0, core flag early: tile ran with a torn set, values 06004000600010303f006010080018003100
   FAIL 158668000: pending, reset at E+0, tile start at E+1, core flag late: tile ran with a torn set, values 06284000600810003f005a00084820363100
   FAIL 262251000: reload, reset at E+0, tile start at E+0, core flag early: tile ran with a torn set, values 062840186c0011003f205a00080018363100
   FAIL test_reset_meets_commit: 6 errors

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - config_old
     - commit 035f601, Verilator seeds 1 and 2, Icarus
     - fail, 6 torn sets in each; all four clears with a lost response took effect
   * - config_new
     - commit 3144495, Verilator seeds 1 to 4, Icarus
     - pass, 6,935 checks; 40 trials captured a torn set that no tile loaded
   * - config_seeds
     - 3144495 with the older tests' tile starts moved to H + 4, seeds 1 to 12, Icarus
     - pass, 6,942 checks each (seeds 6 to 9 had failed on "pending did not clear")
   * - bench_mend
     - 3144495, top-level bench (``signoff run --only bench``)
     - 15 of 15 items pass, 84 s
   * - config-unit bad input
     - 3144495 without ``!settling`` (tests/cases/config_no_settling.patch)
     - fail, torn sets at tile starts E + 2 and E + 3 with the reset at E + 2

The older unit tests had pulsed a tile start right after a commit's write
response, which can end at H + 2, and relied on that tile taking the set.
The set now goes to a tile whose pulse begins at H + 4 or later, so they
wait one more core cycle. A first version of the test sat in the top-level
bench and forced signals inside ``dut``, which sign-off's design check
refuses. It went to the unit bench, which instantiates the two modules
itself. The top-level bench has no run with the skew, and the netlist and
mutant runs of sign-off cannot force these RTL signals.
