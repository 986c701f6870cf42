Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the 27 ps setup uncertainty unless a record says otherwise. Hold before the clock tree is with
ideal clocks and is not a sign-off figure.

=== ================== ======== ================= ========== =========== ========== ======== ===== ============
run stage reached      commit   WNS (ps)          TNS (ps)   hold (ps)   overflow   DRC      cells area (um2)
=== ================== ======== ================= ========== =========== ========== ======== ===== ============
S1  synthesis          7165050  +1 (estimate)     0          n/a         n/a        n/a      65675 9,975 cells
P1  placement          7165050  core +4.1,        0          +1.1 ideal  not run    not run  70930 11,873 cells
                                disp +269.2
R1  whole sign-off     deaacfa  +23.2             0          +2.3 (FF)   1 track    0        73436 12,025 cells
R2  whole sign-off     8eb3222  +25.3             0          +7.7 (FF)   2 tracks   0        72323 11,865 cells
R3  SIGNOFF PASS       8eb3222  +25.3             0          +7.7 (FF)   2 tracks   0        72323 11,865 cells
R4  sign-off, timing,  545d0e6  +29.9             0          +4.4 (FF)   13 tracks  0        72771 11,915 cells
    layout and logic
R5  SIGNOFF PASS       9e0a344  +33.3             0          +7.5 (FF)   7 tracks   0        73128 11,943 cells
R6  SIGNOFF PASS,      12e34e9  +33.3             0          +7.5 (FF)   7 tracks   0        73128 11,943 cells
    release bars
R7  SIGNOFF PASS,      d45dc35  +33.3             0          +7.5 (FF)   7 tracks   0        73128 11,943 cells
    release bars
E1  ECO, spares only   447190f  -41.6             -41.6      +20.3 (SS)  n/a        not run  73128 11,943 cells
E2  ECO, logic and     447190f  +27.3             0          +7.5 (FF)   n/a        0        73152 11,946 cells
    layout checks
R8  SIGNOFF PASS,      7fed808  +27.3             0          +7.5 (FF)   7 tracks   0        73152 11,946 cells
    release bars
R9  route, sign-off    17e4bbd  +20.6             0          +6.5 (FF)   1 track    not run  76908 12,364 cells
    slack at 800 ps
R10 route, sign-off    cf7eebd  +15.1             0          +7.2 (FF)   not kept   not run  76895 12,344 cells
    slack at 800 ps
R11 route, sign-off    8b9fa8b  +22.0             0          +5.8 (FF)   not kept   not run  76783 12,358 cells
    slack at 800 ps
G1  route, sign-off    a2d0ab1  +22.3             0          +5.9 (FF)   none       not run  76194 12,314 cells
    slack at 800 ps
E3  ECO trial, spares  a2d0ab1  -17.5             -17.5      +5.9 (FF)   n/a        not run  76194 12,314 cells
    only, at 800 ps
R12 route, flow        trial    +11.5 (flow)      0          +7.7 (FF,   not read   not run  n/a   n/a
    report and IR                                            flow)
R13 route              trial    not timed         n/a        n/a         not read   not run  n/a   n/a
    (M8 at 10 um)
R14 route, sign-off    trial    +27.95            0          +5.2 (FF)   not read   not run  76543 n/a
    slack and IR
R15 route, views       7584df4  +18.8 (flow)      0          +7.8 (FF,   not read   not run  77029 n/a
                                                             flow)
R16 SIGNOFF PASS,      7d93740  +28.5             0          +7.4 (FF)   none       0        77029 12,351 cells
    release bars
R17 route failed,      trial    +20.3 (global     0          +8.1 (FF,   none       2,253    77076 12,407 cells
    3.0 outline                 route)                       global
                                                             route)
R18 route, sign-off    trial    +22.5             0          +3.3 (FF)   none       0        76211 12,309 cells
    slack and IR
R19 route, sign-off    a0071d9  +21.2             0          +7.3 (FF)   none       0        76553 12,341 cells
    slack and IR
R20 SIGNOFF PASS,      a0071d9  +21.2             0          +7.3 (FF)   none       0        76553 12,341 cells
    release bars
R21 route, flow        cfe5fb8  +10.6 (flow)      0          +7.6 (FF,   not kept   0        76077 12,256 cells
    report and power                                         flow)
R22 route, sign-off    e6313b5  +6.4              0          +6.3 (FF)   not kept   0        75903 12,201 cells
    slack and power
R23 route, sign-off    3fc1d6e  +17.9             0          +7.9 (FF)   26 tracks  0        75850 12,223 cells
    slack, power, IR
R24 SIGNOFF PASS,      88ac557  +17.9             0          +7.9 (FF)   26 tracks  0        75850 12,223 cells
    release bars
E4  ECO, logic and     59f447f  +17.9             0          +7.9 (FF)   n/a        0        75850 12,223 cells
    timing checks
R25 SIGNOFF PASS,      11b1bd4  +17.9             0          +7.9 (FF)   26 tracks  0        75850 12,223 cells
    release bars
B0  route, sign-off    3b824b1  +14.3             0          +6.5 (FF)   3 tracks   0        75570 12,243 (flow)
    slack and clocks
R26 route, sign-off    trial    +18.1             0          +7.4 (FF)   1 track    0        72828 12,002 (flow)
    slack and clocks
R27 route, sign-off    trial    +19.9             0          +7.8 (FF)   none       0        72828 12,070 (flow)
    slack and clocks
R28 route, flow        trial    +14.4 (flow)      0          +7.6 (FF,   not read   0        72791 12,028 (flow)
    report                                                   flow)
R29 tree, stopped      trial    n/a               n/a        n/a         n/a        n/a      n/a   n/a
R30 route, flow        trial    +8.7 (flow)       0          +0.8 (FF,   20 tracks  0        73136 not kept
    report                                                   flow)
R31 route, flow        trial    +19.1 (flow)      0          +7.4 (FF,   1 track    0        72921 not kept
    report                                                   flow)
R32 tree, as R30       trial    as R30            as R30     as R30      as R30     as R30   73136 as R30
R33 route, sign-off    884470e, +19.0             0          +3.5 (FF)   11 tracks  0        72034 11,987 (flow)
    slack and clocks   4c4ebd9
R34 route, sign-off    trial    +17.3             0          +6.4 (FF)   2 tracks   0        73085 12,063 (flow)
    slack and clocks
R35 global route       trial    not read          not read   not read    13 tracks  not run  n/a   n/a
R36 route, flow        trial    +10.5 (flow)      0          +0.5 (FF,   22 tracks  0        72277 11,996 (flow)
    report                                                   flow)
R37 SIGNOFF PASS,      de819e0, +19.0             0          +3.5 (FF)   11 tracks  0        72034 11,987 cells
    release bars       60a1d6c
E5  SIGNOFF PASS,      a03a5f1  +19.0             0          +3.5 (FF)   11 tracks  0        72034 11,987 cells
    ECO, recorded
R38 SIGNOFF PASS,      dfe1131  +19.0             0          +3.5 (FF)   11 tracks  0        72034 11,987 cells
    release bars
E6  ECO, four change   f1a6586  +19.1 (try 4),    0 (try 4)  +3.5 (FF)   11 tracks  0        72034 11,987 cells
    lists, checks               -132.2 (try 1)
R39 sign-off, release  fed6dbe  +19.1             0          +3.5 (FF)   11 tracks  0        72034 11,987 cells
    bars, record fails
R40 SIGNOFF PASS,      a6c19ba  +19.1             0          +3.5 (FF)   11 tracks  0        72034 11,987 cells
    release bars
=== ================== ======== ================= ========== =========== ========== ======== ===== ============

WNS and hold are the sign-off command's worst figures over modes and corners from R1 on. DRC counts markers beyond
the stock ones. Overflow is at global route; detailed routing ended with no violation in every routed run.

R4 to R7 carry 870 spare cells each (``r4_r5_closure.rst``). R6 and R7 ran from a clean checkout and rebuilt R5's
layout byte for byte. R7 is release 1.0 (``release_1.0.rst``). E1, E2 and R8 are ECOs on R7's routed database
(``release_1.1.rst``): E1 put the saturation flag on spares alone and missed the result port's budget, E2 is the
change list of release 1.1, and R8 is release 1.1, from a clean checkout. Their figures are timed on our own
extraction (E1, E2) and by the sign-off command (R8), which agree. Global-route overflow is the 1.0 build's, since
an ECO routes only its own nets. R9 to R11 are the first layouts at 800 ps, each timed by the sign-off command's
slack, electrical and clock checks alone (``release_2.0.rst``); their global-route overflow was not kept for R10 and
R11. G1 is the 800 ps layout with release 2.0's spare groups, timed by the sign-off
command's slack check alone, and E3 a trial on it that put the 1.1 flag on those spares, timed on our own extraction
(``g1_spare_groups.rst``). R13 to R15 tried the power grid for 1.25 GHz (``release_2.0.rst``): R13's denser M8 and R14's
dense M7 over the east banks changed the LEF's supply pins, and R15, the layout of the views, keeps them. R15 was
not timed by the sign-off command. R16 is release 2.0 from a clean checkout, which rebuilt R15's layout byte for byte
and signed it off. R12's figures are the flow's final report and the IR check of release 1.1's grid at 800 ps
(2.46% on VDD, 3.23% on VSS, ``release_2.0.rst``); its commit was not kept. R17 to R20 are release 3.0 in the
compact die (``release_3.0.rst``): R17 failed detailed routing at the grid banks' pins and was timed only by the
flow at global route, R18 and R19 were timed by the sign-off command's slack, electrical, clock, power, IR and
grid checks, and for these three the DRC column counts the router's violations. R17 and R18 were built from the
working tree between commits. R20 is release 3.0 from a clean checkout, which rebuilt R19's layout byte for byte
and signed it off, and whose DRC passed in ten draws. Function runs of the sign-off command are in ``function.rst``, and the hand-off views
in ``views.rst``.

R21 to R24 are release 3.1, the clock-gated revision (``release_3.1.rst``). R21 gated every unit but the solver and
was timed by the flow's own report, with the sign-off command's power check alone; R22 gated the solver too, and
R23 set the stage margins again from R22's losses. R22 and R23 were timed by the sign-off command's slack,
electrical, clock and power checks, and R23 by its IR and grid checks as well. R23 was built from the working tree
that became commit 3fc1d6e. Their global-route overflow is the tracks left after the router's extra iterations, and
R21's and R22's were not kept. R24 is release 3.1 from a clean checkout, which rebuilt R23's DEF byte for byte.
The hold buffers, clock gates and SRAM clocks of R24, and R22's setup loss from the tree to global route, are
traced in ``clock_tree_3.1.rst``, on R24's layout and on rebuilds of R22 and release 3.0. That record is a reading of
existing layouts and adds no run to the table.

E4 and R25 are release 3.2, a metal-only change on R24's routed database (``release_3.2.rst``). E4 ran the change
list in the working checkout, on release 3.1 rebuilt from its commit, and was timed by the sign-off command's timing,
frozen, equivalence and rtl checks and by our own extraction. R25 is release 3.2 from a clean checkout, which
rebuilt E4's DEF byte for byte. Their global-route overflow is R24's, since an ECO routes only its own nets, and
their DRC column counts the router's violations and the markers of every draw.

B0 and R26 to R37 are release 3.3, the clock tree and scan stitching laid out for the clock gates
(``release_3.3.rst``). B0 is this checkout's flow before any change, on release 3.2's RTL, and the trials R26 to R36
were built in working trees between the commits, each from the stage that changed. B0, R26, R27, R33 and R34 were
timed by the sign-off command's slack, electrical and clock checks, and the others by the flow's own final report,
R35 only at global route. R29 stopped at the tree, and R32 gave R30's database again. Their area is the flow's
report of the standard cells, the sign-off's for R37. R37 is release 3.3 from a clean checkout, which rebuilt R33's
DEF byte for byte, recorded its figures at ``de819e0`` and passed with the release bars at ``60a1d6c``. The DRC column counts the router's violations, and for R37 the markers of every draw as well.

E5 and R38 are release 3.4, a metal-only change on R37's routed database with 16 spare gates (``release_3.4.rst``).
E5 ran the change list in the working checkout, on release 3.3 rebuilt from its commit, and its whole sign-off run
recorded the figures. R38 is release 3.4 from a clean checkout with the release bars, which rebuilt release 3.3's
DEF and E5's byte for byte. Their global-route overflow is R37's, since an ECO routes only its own nets, and their
DRC column counts the router's violations and the markers of every draw (six on release 3.4's GDS).

E6, R39 and R40 are release 3.5, a metal-only change on R38's routed database with 28 spare gates
(``release_3.5.rst``). E6 ran four change lists in the working checkout, on release 3.4 rebuilt from its commit;
its WNS column gives the last try's block figure and the first try's worst touched path. R39 is release 3.5 from a
clean checkout with the release bars, which failed its record check on the synthesized cell count alone, and R40
the same after that figure was renewed. Their DRC column counts the router's violations and the markers of every
draw (five on release 3.5's GDS).

