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
