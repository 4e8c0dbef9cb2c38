Constraints: the test pins in the flow
======================================

Stage: placement. Netlist: the RTL at commit 24be965, trial outline.

The flow reads the functional SDC with ``scan_en`` and ``test_mode`` left
free, so that repair also sees the shift paths into the scan inputs. On the
first placement the worst setup paths all started at ``scan_en``, which
reaches 11,000 scan multiplexers and the clock gates through a tree of
single-drive buffers, against 25% of the 8.333 ns period:

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: regfile.gen_value[7].gen_byte[1].byte_q[7]$_DFF_PN0_
                                       -0.716   slack (VIOLATED)

Sign-off never times these paths at the core period. In the functional mode
the pins are held by case analysis, and in shift mode the clocks run at
40 ns. A false path from the two pins, only in the flow, took them out of
the placement's view, but it also left every scan-enable pin without a
constraint, and the flow's own check stopped the next run after global
placement:

::

   Warning: There are 11527 unconstrained endpoints.
     accumulator.acc_fb00_addr[0]$_DFF_PN0_/SCE
   [ERROR FLW-9104] 11527 unconstrained timing endpoints after global placement

The flow now gives the pins' paths four cycles of their capture clock, about
the 30 ns that the shift mode allows after its 10 ns port budget. The first
version set the matching hold multicycle with its default reference, the
launch clock, which pushed the hold check on ``cfg_clk`` registers three
core cycles late. ``-hold -end 3`` keeps the hold check at the launch edge
for both clocks.

.. list-table::
   :header-rows: 1

   * - Test pins in the flow
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Unconstrained endpoints
   * - free, single cycle
     - -1.651, -2169.4
     - -0.668
     - 0
   * - false path
     - -1.546, -580.3
     - -0.668
     - 11,527
   * - multicycle 4, hold 3 from the launch clock
     - -1.778, -664.8
     - -22.77 (``cfg_clk``)
     - 0
   * - multicycle 4, hold 3 from the capture clock
     - -1.778, -664.8
     - -0.683
     - 0

All figures are at the slow corner with placement parasitics and ideal
clocks. The first two rows come from the first RTL version, the last two
from 24be965 on the same placement. The hold misses are left for repair
after the clock tree.
