.. ----------------------------------------------------------------
.. runs.rst: table of the layout and sign-off runs
.. ----------------------------------------------------------------

==========================================
Ushuaia-SMA runs
==========================================

1 Table
=======

Every run that decided something is listed in the following table. Setup WNS is at the slow
corner and hold WNS at the fast corner, both from the flow's own timing, and the sign-off
command's figures are given in the run records where it ran. Overflow is the global route's, in
tracks, and DRC is the router's violation count after detailed routing. Area is the
standard-cell area without fill. A dash means that the stage was not reached.

=== ============================== ========== ============ ======== ======== ========= ===== =========
Run Record                         Stage      Setup WNS    TNS      Hold WNS Overflow  DRC   Area
                                              (ns)         (ns)     (ns)     (tracks)        (um2)
=== ============================== ========== ============ ======== ======== ========= ===== =========
R01 first synthesis, LANES 1 to 3  synthesis  -0.852 (est) -33.0    n/a      n/a       n/a   354,166
R02 trial placement                placement  +0.731       0        n/a      659       n/a   484,171
R03 first routed layout            sign-off   +0.600       0        +0.026   1,305     0     510,697
R04 setup margin                   sign-off   +0.680       0        +0.070   391       0     512,374
R05 outline at 56% utilization     route      +0.784       0        +0.068   1,344     0     503,113
R06 RTL freeze sign-off            sign-off   +0.720       0        +0.073   1,306     0     505,323
R07 closure of rev A               slack      +0.569       0        +0.050   36        0     510,610
R08 rev B and release 1.0          sign-off   +0.569       0        +0.050   36        0     510,610
R09 release 1.0.1                  sign-off   +0.569       0        +0.050   36        0     510,610
R10 grade: plan, first layout      slack      -0.026       n/r      n/r      72        0     538,920
R11 grade: layout trials (T9)      route      +0.052       0        +0.063   1         0     530,610
R12 grade: sign-off, release 1.1   sign-off   +0.005       0        +0.010   0         0     535,957
R13 rev B's power measured         sign-off   +0.569       0        +0.050   36        0     510,610
R14 rev C: RTL, first layout       sign-off   +0.391       0        +0.055   15        0     531,821
R15 rev C: layout targets          sign-off   +0.791       0        +0.065   0         0     531,735
R16 release 1.2                    sign-off   +0.791       0        +0.065   0         0     531,735
R17 rev D ECO                      sign-off   +0.787       0        +0.065   --        0     531,735
R18 release 1.3                    sign-off   +0.787       0        +0.065   --        0     531,735
R19 one lane: synthesis, outline   synthesis  -0.581 (est) n/r      n/a      n/a       n/a   295,954
R20 one lane: floorplan trials     route      +0.236       0        +0.043   8,210     --    459,773
R21 one lane: layout, sign-off     sign-off   +0.383       0        +0.068   1,327     0     461,545
R22 release 1.4                    sign-off   +0.383       0        +0.068   1,327     0     461,545
R23 one lane rev B: ECO            sign-off   +0.383       0        +0.068   --        0     461,545
R24 release 1.5                    sign-off   +0.383       0        +0.068   --        0     461,545
R25 document runs: intervals, ring simulation n/a          n/a      n/a      n/a       n/a   n/a
R26 coefficient-reset change       sign-off   +0.569       0        +0.050   --        0     510,610
R27 release 1.6                    sign-off   +0.569       0        +0.050   --        0     510,610
=== ============================== ========== ============ ======== ======== ========= ===== =========

R01's slack is the synthesis tool's estimate with ideal clocks and wires by fan-out. R02's
overflow comes from a trial global route after placement. From R07 on, the flow times the slow
corner with the kit's maximum RC and the fast corner with its minimum, so its slack reads lower
than before for the same layout. R08's and R09's rows are rev A's. Rev B's layout has the same
cells, and the flow reads the same slack on it. R09 rebuilt R08's layouts unchanged. R10 to R12
are the 160 MHz grade at 6.25 ns, whose sign-off figures are in their records. R10's TNS and hold
were not recorded (n/r). R11's row is its trial T9, with the final holds and the tree builder's
own tree, and R12's is the final layout, with the grade's channel tree. R13's row is rev B's
released layout, signed off again and measured for power. R14 and R15 are rev C at 7.142 ns,
whose sign-off figures and power are in their records, and R16's row is rev C's layout as the
release run rebuilt it. R17's row is rev D, cut into rev C's routed layout by the ECO stage,
whose incremental route has no overflow figure of its own, and R18's row is rev D's layout as
the release run rebuilt it. R19 to R22 are the one-lane derivative: R19's setup figure is the
synthesis estimate, R20's row is the trial of the plan's first floorplan, timed after the clock
tree, R21's is the layout after its ECO stage, and R22's is that layout as the release run
rebuilt it. The hold figure of R21 and R22 is the closure stage's of the layout signed off
(+0.068 ns); it read +0.076 ns before, from an earlier trial's log. R23's row is rev B of the
derivative, cut into the derivative's closure layout by the ECO stage, and R24's is that layout
as the release run rebuilt it. R25 is a simulation of the RTL of every design, with no
layout. R26 cut the coefficient-reset change into all seven signed-off layouts and signed them
off, and its row is rev A's; the other six designs' figures are in its record. R27's row is
that layout as the release run rebuilt it.

2 Records
=========

Each run has a record in this folder, under its number: R01 First synthesis and the lane count, R02
Trial placement, R03 First routed layout and sign-off, R04 Sign-off setup miss and repair margin,
R05 Outline at 56% utilization, R06 Sign-off at RTL freeze, R07 Closure of rev A, R08 Rev B and
release 1.0, R09 Release 1.0.1, R10 Planning of the 160 MHz grade, R11 Layout targets of the 160
MHz grade, R12 Release 1.1 and the 160 MHz grade, R13 Where rev B's power goes, R14 Rev C: RTL and
first layout, R15 Rev C: layout targets and sign-off, R16 Release 1.2, R17 Rev D: ECO and
sign-off, R18 Release 1.3, R19 One-lane derivative: synthesis and outline, R20 One-lane
derivative: floorplan trials, R21 One-lane derivative: layout and sign-off, R22 Release 1.4,
R23 Rev B of the one-lane derivative: ECO and sign-off, R24 Release 1.5, R25 Document runs:
event intervals and ring outcomes, R26 Coefficient memory controls at a core reset: ECO and
sign-off, and R27 Release 1.6.
The picture of the routed layout of R07 and
R08 (``sma_layout.png``) is drawn by ``make picture`` and its congestion map
(``sma_congestion.png``) by ``make congestion-picture``, and the sign-off command's recorded
figures of both revisions (``signoff.csv``) were written by its ``--record`` option in run R08, and
the grade's in run R12, rev C's in run R15 and rev D's in run R17. The pictures of the grade's and rev C's routed
layouts (``sma_160_layout.png``, ``sma_revc_layout.png``) are drawn by ``make g160-picture`` and
``make revc-picture``, and the picture of rev D's change, its spare cells and their wires on the
routed layout (``sma_revd_layout.png``), by ``make revd-picture``. The derivative's routed layout
(``sma_1lane_layout.png``) and its congestion map (``sma_1lane_congestion.png``) are drawn by
``make l1-picture`` and ``make l1-congestion-picture``, and its recorded figures were written in
run R21. The picture of the change of rev B of the derivative, its spare cells and their wires
(``sma_1lane_revb_layout.png``), is drawn by ``make l1b-picture``, and its recorded figures were
written in run R23. The picture of the coefficient-reset change on rev A's layout, its spare cells and their
wires (``sma_coef_reset_layout.png``), is drawn by ``make coef-picture``, and the recorded figures
of all seven designs were written again in run R26.
