R1: first routed layout and the first whole sign-off run
========================================================

The placed design of P1 went through the clock tree, global and detailed routing, fill and the GDS merge in about
2.3 minutes on 8 threads (commit after 58085fd, the flow and sign-off configuration as committed with it). The SRAM
clock pins were taken off the tree before it was built and each hung on a buffer at the register leaf depth after
it. The constraints were read again on the built tree and hold was repaired in both modes, with ``scan_en`` free so
that shift paths were repaired too. The whole sign-off run took 13 minutes 36 seconds and about 12 GB.

Flow figures by stage (clk_core at the slow corner unless noted):

=========================== ========== ========== ==========================================
stage                       setup WNS  hold WNS   notes
=========================== ========== ========== ==========================================
placed                      +27.2 ps              placement margin of 24 ps in force
tree, before repair         -0.1 ps    -15.9 ps
tree, after repair          +6.7 ps    +10.0 ps   564 hold buffers at this stage
global route                +15.2 ps   +10.0 ps   1 overflowed track on 1 gcell edge
extracted                   +19.0 ps   +4.2 ps    fast corner for hold
=========================== ========== ========== ==========================================

Sign-off figures:

============================== ============================================================
figure                         value
============================== ============================================================
setup WNS func SS / TT / FF    +23.2 / +257.5 / +318.7 ps, TNS 0
hold WNS func SS / TT / FF     +21.7 / +12.0 / +2.3 ps
setup WNS shift SS / TT / FF   +545.6 / +670.3 / +737.5 ps
clock latency, skew, port skew 226 ps, 24.3 ps, 18.0 ps (limit 30 ps)
routing                        0 router violations, 434,378 um of wire
DRC                            0 markers beyond the stock ones (42,056 stock markers)
cells, area, utilization       73,436 placed cells, 12,025 um2, 55.4%
hold buffers                   2,032 (1,273 on scan inputs, 414 on SRAM inputs)
power                          116.5 mW (macros 88.8, clock 8.3, leakage 1.66)
static IR drop                 2.85% (19.9 mV), limit 3%
============================== ============================================================

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 804 s
           fail registers: 201 of 16104 registers' next states differ from the RTL: u_lane[0].heavy[1],
           u_lane[0].heavy[2], ... and 196 more
           note: 1 registers of the final netlist have no partner: u_lane[0].heavy[8]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hosta_gpe: run once with --record, and commit it
   SIGNOFF FAIL hosta_gpe (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every timing, layout and deck check passed. The ``rtl`` check could not pair 201 registers of the lane, all in the
weighted-product carry-save registers and the Huber flag pipeline, which synthesis merges even with registers kept.
``equiv`` (final against synthesized) passed, and the equivalence checker proves the synthesized netlist equal to the RTL with
registers unpaired, so the fix is a ``[[retimed]]`` entry for the lane with that reason. ``record`` needs a first
run with ``--record``.

The flow's estimates used the platform's per-layer RC. The project's correlation check on this layout found that
only 58.6% of the 1,000 worst endpoints agree within 15 ps between those estimates and OpenRCX (mean offset
-14.9 ps). With the table fitted to OpenRCX on this layout, 100% agree and the mean offset is -3.0 ps, so the next
build uses the fitted table.

Noticed and left for later: the scan stitch gives the ``scan_en`` buffers and their nets the same names, which the
clock-tree hook renames before sign-off reads the netlist; the generated fill list names only LVT fillers, and the
fill hook adds the other thresholds. Hold at the fast corner (+2.3 ps) is thin.

.. image:: route_r1.png
