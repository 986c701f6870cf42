Function runs of the sign-off command
=====================================

F1: bench on the RTL (commit 0892b77 and before)
------------------------------------------------

``signoff run signoff/hosta_gpe.toml --only lock,design,bench`` passed every item. All ten bench runs pass.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        14 of 14 items passed, 28 s
   figures: bench_backproject_cycles=1024 bench_iteration_cycles=1024 bench_lanes=1 bench_cycles=82698

M1: first mutant draw (failed)
------------------------------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 26 s
   FAIL  mutants      1 of 2 items passed, 209 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Two of the five survivors showed gaps in the cases. A stuck bit of the parser's column phase survived because the
cases used only strides 1, 2 and 4, and the solver's range test on its outputs survived because no case fitted a
plane beyond Q2.13. The strides case (strides 3, 5, 6, 7 and 12, then a surface rising at a = 4.5 to the side) was
added to the scenes run.

M2: second draw (commit 0892b77)
--------------------------------

.. code-block:: text

   PASS  bench        14 of 14 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 162 s

27 of 30 mutants over all modules and 18 of 20 in control logic are caught. Five still survive and want better
tests. They are listed as open in the README.

M3: third draw, with the second-set case (commit after ce3f9a4)
---------------------------------------------------------------

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed (lines 99.5%, branches 97.9%)
   PASS  mutants      2 of 2 items passed (28 of 30 over all modules, 18 of 20 in control logic)

Survivor 23 turned every read of macro 3 into a write whenever the fill side's stale set and segment pointed at
it. The second-set case fills set 1 last, with a far disparity in its final unsampled row, and now catches it.

Four survivors remain. Each was run with shadow copies of the mutated register and assertions in a scratch copy of
the RTL over all ten runs, with no difference seen.

* 19: the scan enable inverted on the clock gate of the configuration's last holding register. In operation the
  register then loads every cycle, but its value is used only in the cycle after it loads anyway. Only
  ``scan_en`` high shows it, and the RTL runs hold it at 0.
* 22: the half-word tag inverted at the lane feed. With one lane the two points of a word arrive in swapped order,
  and the moment sums do not depend on order.
* 105: the point store's configuration number loaded in every cycle but a frame start. It is read only at the
  frame's end, when both versions hold the same value.
* 97: the saturation value of ``unstored_points`` with one bit inverted. It shows only past 65,535 unstored points
  in one frame, which takes a frame of over 4.2 million samples (about 18 s of simulation and 535,000 input
  beats). The coverage report lists the same saturation branch as unreached. It is left as a known gap.
