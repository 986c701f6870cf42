S1: first full synthesis and the lane count
===========================================

The first synthesis of the whole RTL at the slow corner, with every register kept and LANES = 1, gave 65,675 cells
(15,744 of them registers) and 9,975 um2 of standard cells besides the 7,865 um2 of macros. Synthesis estimated
the 909 ps clock as met with 1 ps to spare.

.. code-block:: text

   Note: [FLOW-040] 65675 cells, 15744 of them registers, area 17839.8; the clock of 909 ps is met with 1 ps to
   spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The plan estimated 51,000 cells with one lane. The units that grew are the back-projection (11,700 against 6,000,
for a 16-stage radix-4 quotient that one bit per stage could not close), the classifier (8,200 against 3,000, two
16 x 8 products per cell for the X and Z range bound) and the point store (7,200 against 2,500, the per-segment
decimation state and eight pack registers). A second lane adds about 17,600 cells, which gives about 83,000.
LANES = 1 comes nearest 50,000, and the specification records the corrected estimate.
