G1 and E3: spare groups with four-input gates, and the 1.1 flag on them at 800 ps
=================================================================================

G1 is the 800 ps layout of 17e4bbd's netlist with the new spare groups (a2d0ab1). The layout with the earlier groups
was built just before from the same netlist and is the reference here. E3 is a trial ECO on G1 that puts release
1.1's saturation flag on the new spares, to see how close such a change comes to the port budget. Its change list
was not kept, and its database was thrown away after timing.

G1: the new groups
------------------

The floorplan log reads:

.. code-block:: text

   [INFO FLW-0947] 679 spare gates in 97 groups (70.7 um2) for 67772 placed cells
   [INFO FLW-0948] Spare grid pitch 15.552 um in x and 15.660 um in y, rows ROW_29 (y 9.990 um) to ROW_493_5 (y 135.270 um)

Every grid point had room, and the groups stay through every stage, 97 of each kind. The figures are the flow's
final report, which compares stages and is not a sign-off figure:

============================== ===================== =====================
figure                         earlier groups        new groups (G1)
============================== ===================== =====================
spare gates and ties           668 and 167           679 and 97
setup WNS at SS                +14.0 ps              +19.2 ps
hold WNS at FF                 +7.6 ps               +7.1 ps
hold buffers                   2,200                 1,541
cells                          76,908                76,194
cell area                      12,364 um2            12,314 um2
global-route overflow          1 track (M6)          none
detailed-route violations      0                     0
============================== ===================== =====================

We then ran the sign-off command on G1 with ``--only slack,electrical,structure,placement``. Slack passed, with
+22.3 ps setup and +5.9 ps hold as its worst over both modes and corners. Structure and placement passed, so the
tied inputs and open outputs of the new kinds raise nothing. Electrical failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 818 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_disp_tvalid

The timing repair after detailed placement rebuilds the logic behind ``s_axis_disp_tvalid`` and takes its input
buffer into an AND2x4 (``remap7501``). The layout with the earlier groups has the same rebuild (``remap6880`` in its
placement path report), so the fault comes with the 800 ps flow, not with the spares, and is left to the flow.

E3: the saturation flag on the new spares
-----------------------------------------

The change list was release 1.1's flag with spare kinds: 16 ``and4`` on the port bits as they enter the output
buffers (the two 8-bit detects take their two AND4 outputs twice each), an ``or4`` and an ``ao21``, and a drive line
that gives ``m_axis_res_tdata[6]``'s output buffer the new net. The ECO stage found all 97 spares of each kind,
placed the 18 gates on groups in the south-east corner and routed 84 nets again with no violation. The new nets are
12 to 62 um long. On our own extraction (``make eco-timing``) the worst path of the design is the flag:

.. code-block:: text

   corner SS setup_wns_ps -17.51 setup_tns_ps -17.51 hold_wns_ps 19.47 hold_tns_ps 0.00
   setup 1      -17.51  u_egress.out_data[60]$_DFFE_PP_/QN             m_axis_res_tdata[6]

     2    1.30   38.16   94.21  346.81 v u_egress.out_data[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     3   10.15  157.83   84.16  430.97 ^ _082272_/Y (INVx1_ASAP7_75t_R)
     1    4.29   42.81   84.42  515.40 ^ spare_1_12_and4/Y (AND4x2_ASAP7_75t_L)
     1    2.38   27.65   49.50  564.90 ^ spare_2_13_and4/Y (AND4x2_ASAP7_75t_L)
     1    2.67   21.59   30.18  595.08 ^ spare_1_13_or4/Y (OR4x2_ASAP7_75t_L)
     1    1.86   19.06   30.04  625.12 ^ spare_0_13_ao21/Y (AO21x2_ASAP7_75t_L)
     1    6.48   54.61   48.36  673.48 ^ output886/Y (BUFx2_ASAP7_75t_R)
                                658.67   data required time

   corner FF setup_wns_ps 200.50 setup_tns_ps 0.00 hold_wns_ps 5.91 hold_tns_ps 0.00

From the register's clock pin the path takes 424 ps, against 406 ps that the port leaves. The four spare levels
take 194 ps. The port's inverter takes 84 ps because its net grew to 71 um with the branch to the first AND4. Our
estimate from the Liberty tables, fitted to E1's wire loads, was 470 ps for the same four levels. It loaded the
register's output with 8 fF, where here it drives 1.3 fF.

The spare groups cannot close such a flag at 800 ps, and the specification's spare-gate section says why. The same
change at 909 ps would have met the budget with about 90 ps.

Not run here: the whole sign-off on G1, its DRC, LVS, equivalence and register pairing, the scan-shift simulation and
the other own checks, and sign-off on E3. E3's figures are our own extraction's.
