R6 and R7: release 1.0 from a clean checkout
============================================

Release 1.0 is judged on runs from a clean checkout with an empty build folder, as a new machine would make them.
Each run was ``make signoff THREADS=8`` (synthesis to GDS, the views, the whole sign-off run and the project's own
checks) followed by ``signoff run signoff/hosta_gpe.toml --release``, which applies the release bars and allows no
open item.

R6 ran on commit 12e34e9. Both commands ended ``SIGNOFF PASS hosta_gpe: 30 passed``, and the own checks passed.
The routed DEF came out byte-identical to R5's (sha256 c510a5af...), so every layout figure is R5's. It also showed
two gaps of our own, which we closed before the release:

* Synthesis ran twice. On an empty build folder the synthesis stamp was hashed before the don't-use list existed,
  so the next ``make`` (the own checks after sign-off) saw it change and ran synthesis again, with the same netlist.
  Synthesis now waits for the technology set-up, and a stage stamp fails when one of its inputs is missing (seen
  to fail with the don't-use list removed).
* The sign-off run reported ``faults`` as not applicable, because no ``[[fault]]`` was listed. We added five, one
  for each own check that has a bar, and made two checks print their failures where a short log tail shows them
  (``doc/flow.rst``, Own checks). On R6's build all five were caught in 105 s.

A run on commit 4c3db5f was stopped during its sign-off run, so that the release would carry the faults. R7 ran on
commit d45dc35 with both fixes and is the release.

Results
-------

R7's ``make signoff`` took 60 minutes on 8 threads, beside a CI run of the same commit. Synthesis ran once, and the
routed DEF is again byte-identical to R5's, so the layout figures are those of R5 (``r4_r5_closure.rst``).

================================ ======================== ========================
figure                           R6 (12e34e9)             R7 (d45dc35)
================================ ======================== ========================
whole sign-off run               PASS, 30 passed          PASS, 31 passed
not applicable                   frozen, antenna, levels,  frozen, antenna, levels
                                 faults
release bars (``--release``)     PASS, 30 passed          PASS, 31 passed
own checks                       all passed               all passed
setup WNS func SS, shift SS      +33.3 ps, +554.2 ps      +33.3 ps, +554.2 ps
hold WNS func SS / TT / FF       +20.3 / +12.4 / +7.5 ps  +20.3 / +12.4 / +7.5 ps
port skew, clock slew            11.4 ps, 29.6 ps         11.4 ps, 29.6 ps
static IR drop, power            2.85%, 116.0 mW          2.85%, 116.0 mW
placed cells, cell area          73,128, 11,943 um2       73,128, 11,943 um2
global-route overflow            7 tracks                 7 tracks
router violations, DRC markers   0, 0                     0, 0
coverage, lines and branches     99.6%, 98.4%             99.6%, 98.4%
(whole run; release bench only)  (99.5%, 97.9%)           (99.5%, 97.9%)
mutants, all and control         93.3%, 95.0%             93.3%, 95.0%
(whole run; release bench only)  (93.3%, 90.0%)           (93.3%, 90.0%)
================================ ======================== ========================

The release run of R7 took 26 minutes and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 626 s
           note: survivor 19 (all): rtl/gpe_clock_gate.sv:14: u_config.g_set[0].u_gate_copy.scan_en inverted ...
           note: survivor 22 (all): 'tag_half[t-1]' inverted in 'memwr_v2', in the logic of u_pstore.tag_half
           note: survivor 97 (control): rtl/gpe_result_out.sv:58: bit 7 of a constant inverted ...
           note: survivor 105 (control): rtl/gpe_point_store.sv:223: u_pstore.frame_start inverted ...
   PASS  drc          3 of 3 items passed, 1373 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 1466 s
           note: not a full proof: 618 of 49023 compare points rest on 20000 random cycles ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 69 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hosta_gpe: 31 passed; not applicable: frozen, antenna, levels

The own checks on R7: floorplan check all passed (utilization 54.6% placed), the four-state reset check (26
result beats, no unknown control output), all eight scan chains (1,071, six of 2,096 and one of 2,097 flops, 0
wrong bits), the SLVT share at each stage (9.7%, 9.5%, 9.4%), the stage losses (28.0, 2.5 and -12.7 ps), the RC
correlation (98.9% within 15 ps, mean -3.61 ps), the clock report (clk_core 227.6 ps mean insertion, 46.3 ps from
first to last sink; clk_disp 170.4 ps and 4.3 ps) and the worst paths (setup +33.2 ps from
``u_classify.sweep_set``, hold +7.5 ps on a scan-in hop in ``u_lane[0]``). CI on d45dc35 passed 5 of 5 steps in 28
minutes, beside this run.

What the release run left out
-----------------------------

Every check ran. The sign-off's own notes say where a check is partial, and these are the ones that matter for
integration:

* DRC runs the kit's deck on a sample of the die: 79 of its 392 windows in each draw, the same draw in the whole
  run and the release run. Eight more draws (``signoff run --only drc --seed 2`` to ``9``, on the same layout)
  also found no marker beyond the 13 rules that stock blocks break. Together the nine draws covered 254 of the 392
  windows (65%), counted by the windows' positions. The other 138 have not been run through the deck.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
* The rtl check is not a full proof: 618 of its 49,023 compare points (in ``u_backproj.col_high`` and others)
  rest on 20,000 random cycles. Equivalence and the rtl check compare with ``scan_en`` at 0, and the scan chains
  are covered by our scan shift simulation instead.
* The SRAM macros are black boxes with typical-only timing views, so paths through them, their power and the IR
  drop are estimates. Power activity comes from a simulation without cell delays, so glitch power is left out.
* At a release only the design's own bench counts for mutants and coverage. Mutant 97 is then a survivor
  (``runs/function.rst``), with 19, 22 and 105, and the control mutant score falls from 95% to 90% (bar passed).
* ``antenna`` is not applicable (the kit has no antenna rules), nor are ``frozen`` (no ECO) and ``levels`` (a flat
  block).
