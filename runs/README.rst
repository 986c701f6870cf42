Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the 27 ps setup uncertainty unless a record says otherwise. Hold before the clock tree is with
ideal clocks and is not a sign-off figure.

=== ================== ======== ================= ========== ========== ========== ======== ===== ============
run stage reached      commit   WNS (ps)          TNS (ps)   hold (ps)  overflow   DRC      cells area (um2)
=== ================== ======== ================= ========== ========== ========== ======== ===== ============
S1  synthesis          7165050  +1 (estimate)     0          n/a        n/a        n/a      65675 9,975 cells
P1  placement          7165050  core +4.1,        0          +1.1 ideal not run    not run  70930 11,873 cells
                                disp +269.2
=== ================== ======== ================= ========== ========== ========== ======== ===== ============

Function runs of the sign-off command are in ``function.rst``.
