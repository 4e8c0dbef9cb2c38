Rebuild of RTL 3144495 from an empty build folder
=================================================

Stage: the flow from synthesis (run pec_mend), toward ``make signoff``.

The configuration reset fix changes the netlist, so the base and both
revisions are laid out again. ``make postroute BUILD=build/pec`` ran from an
empty build folder at 8 threads from 17:37, with the flow's settings of RTL
0ac3bcd unchanged. The synthesis netlist has 216,505 cells. The floorplan
stage removes 111,490 of them, all buffers (RSZ-0026), which leaves 105,013
cells with the two ties left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup in the flow's view
     - Route_8 (RTL 0ac3bcd)
   * - synthesis, floorplan
     - 17:42
     -
     -
   * - placement
     - 18:07
     - -0.24 ns, TNS -4.15 ns (detailed placement report)
     -
   * - clock tree
     - 18:21
     - -0.68 ns, TNS -99.38 ns, worst ``cb0.rdata[33]`` to a lane's
       ``pair_1_q[14]``
     - -0.430 ns on 284 endpoints
   * - repair after global routing
     - 18:55
     - -1.176 ns on 1,282 endpoints at its start, -0.267 ns at its end
       (0.05 ns margin, reserve held), 224 buffers, 630 sized
     - -1.864 ns on 1,438 endpoints, ending at -0.671 ns
   * - detailed route and antennas
     - 19:30
     - 0 violations after 30 min of detailed routing; 26 antenna nets, 0
       after the antenna round; global route 0 overflow at 24.2% use, and
       after both repairs
     - 0 violations (42 min), 0 antenna nets after two rounds
   * - finishing
     - 19:41
     - +0.18 ns, TNS 0 (the flow's final report, reserve held)
     - -0.179 ns, TNS -5.84 ns
   * - post-route round 1
     - 20:55
     - sign-off's SPEF of the final database: setup -0.057 ns (TNS
       -0.276 ns), hold -0.024 ns at fast, 3 slew and 1 capacitance pins;
       after its sessions 0.000 ns, then -0.060 ns on estimates (1,289, 10
       and 97 instances)
     - -0.458 ns on sign-off's SPEF (p16, round 1)
   * - post-route round 2
     - 21:41
     - sign-off's SPEF of round 1: setup -0.062 ns (TNS -0.573 ns), hold
       0.053 ns at fast; after its sessions +0.016 ns on estimates, hold
       0.100 ns (139, 0 and 0 instances, 283 nets routed again)
     -
   * - post-route round 3, the closing round
     - 22:19
     - sign-off's SPEF of round 2: setup -0.014 ns (TNS -0.038 ns), hold
       0.051 ns at fast; after its sessions +0.002 ns on estimates, 9
       register leaves clocked later (22 and 9 instances, 51 nets routed
       again)
     - p17: +0.047 ns after the closing round

The post-route stage ended at 22:19 and wrote its stamp, so
``build/pec/postroute.odb`` is the base of RTL 3144495. It has not been
signed off: a full run takes about an hour, and the session landed first.

A full sign-off of round 2's result ran beside round 3, from a copy of that
database in a folder of its own (run pec_r2, ``signoff run signoff/pec.toml
-D build=build/pec_r2 -D stage=postroute -j 6``, 2,650 s). It is not the
delivered database, since round 3 changed 31 instances and 51 nets of it
afterwards::

   FAIL  slack        38 of 39 items passed, 1813 s
         fail setup/func/slow_1p08V_125C: -0.014488 ns (at least 0), sb_select$_DFF_PN0_/Q to update_path.interpolator.window_tag[57]$_DFFE_PN0P_/D; 4 of 24041 endpoints miss, by 0.03836 ns in all
   FAIL  record       17 of 18 items passed, 0 s
         fail excepted_endpoints: 9492, recorded as 9464 (within 0.02)
   SIGNOFF FAIL pec (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

DRC, LVS, routing (0 opens, 0 shorts), antenna, equivalence, gate-level
simulation (22 of 22), electrical, clocks and IR drop (0.153% on VDD,
0.135% on VSS) pass. Hold is 0.051 ns at the fast corner in both modes,
and shift-mode setup +0.383 ns. The record check compares with the figures
of RTL 0ac3bcd in runs/signoff.csv, so the base's first full run of RTL
3144495 must record its own (``--record``).

The clock window on the same database and SPEF (``scripts/clock_window.sh``,
run window_r2) gives::

   path fast_1p32V_m40C func cfg_clk to core_clk hold slack 0.104 ns, regfile.committed_values[30]$_SDFF_PP0_/Q to core_config.k16[14]$_DFF_PN0_/D
   path fast_1p32V_m40C func core_clk to cfg_clk hold slack 0.264 ns, core_config.load_toggle$_SDFFE_PP0P_/Q to regfile.load_seen$_SDFF_PP0_/D
   window: cfg_clk from -0.104 to 0.264 ns behind core_clk, required -0.05 to 0.05
   WINDOW PASS

Hold at the fast corner bounds both sides, the same in both modes. Setup
leaves more than 4 ns either way. On the clock-tree database, before the
hold repair of the route stage, the check had failed at -0.043 ns.

Both ECO stages started on the new base, the rounding at 22:19 and the
clamp at 22:26 (``make eco-rounding`` and ``make eco-clamp BUILD=build/pec
SIGNOFF_JOBS=4``, 8 threads each).

- Rounding: the patch session added 218 instances and moved or resized no
  base cell, with +0.035 ns through its new cells on estimates. The route
  had 0 violations and 0 antenna nets, and its stamp was written at 22:43.
  Round 1 read -0.002 ns (TNS -0.002 ns) on sign-off's SPEF. The session
  landed while its post-route rounds were running.
- Clamp: the patch session added 244 instances and moved none, with
  -0.075 ns through its new cells on estimates. Detailed routing ended
  with 0 violations, and then OpenROAD crashed in the antenna repair of
  ``flow/eco_route.tcl`` on 6 antenna nets::

     [INFO GRT-0012] Found 6 antenna violations.
     Signal 11 received
      2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
      3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...
      4# grt::RepairAntennas::insertDiode(odb::dbNet*, odb::dbMTerm*, odb::dbITerm*, int, ...

  The stage failed and wrote no stamp. The cause has not been looked at.
  On build p18 of RTL 0ac3bcd the same session inserted 7 diodes without
  a fault.
