Sign-off 10: the release 1.2 build, stopped in the gated lane's repair rounds (run lane-route-16)
=================================================================================================

The run
-------

A fresh clone of main at 97bb659 (the gated RTL of 5a13afa, the held outlines, the top's branch
levelling and the repair rounds' fix of runs/top-repair-1.rst) was made under /var/cache with no
build folder, and one ``make signoff`` started in it at 10:55 on 24 December 2026. The lane went
through synthesis, placement, its clock tree and global routing in under five minutes and was
routed in detail in 50 min (release 1.1: 30 min). Its first repair round had not finished its
detailed route after 2 h 25 min, and the run was stopped at 14:19, before the top, the lane change
or any sign-off run had started. No figure of release 1.2 comes from this run.

The lane up to its detailed route
---------------------------------

==================================  ==============================  ==============================
stage                               lane-route-16                   release 1.1 (lane-route-15)
==================================  ==============================  ==============================
synthesis                           15,762 cells, 348,047 um2       15,743 cells, 354,383 um2
                                    with the SRAM                   with the SRAM
floorplan                           core 752.10 um wide, held       752.10 um by area
                                    (738.46 um by area)
placement, setup / hold             +1.212 / -0.089 ns              \-
clock tree, setup / hold            +1.240 / +0.085 ns              +0.112 / +0.097 ns
clock tree, registers at ss         3.171 ns mean, 2.856 to         3.200 ns mean, 3.091 to
                                    3.428 ns                        3.352 ns
global route, setup / hold          +0.334 / +0.085 ns, no          +0.244 / +0.095 ns, no
                                    overflow                        overflow
first detailed route                1,340,898 um, 4 violations,     1,230,518 um, 0 violations
                                    112 antenna nets
==================================  ==============================  ==============================

The earliest registers after the tree lie 0.315 ns before the mean at ss, beyond the 0.3 ns of
the floorplan and clock figures, although the tree stage of lane-power-1 kept them within
0.249 ns. The lane has no levelling of its gated branches such as the top's.

Where it stopped
----------------

The first repair round found 112 antenna nets and 126 slew and capacitance violations (release
1.1: 92 and 20) and routed 322 of 493 changed nets again. Its detailed route then ran 32
iterations without settling::

    [INFO DRT-0199]   Number of violations = 121.
    ...
    [INFO DRT-0199]   Number of violations = 653.
    [INFO DRT-0199]   Number of violations = 175.

The last count was 54 met1 shorts and 39 met1 spacing violations among the 121 of its best
iteration. Run lane-power-1, the gated lane at its smaller outline on two threads, went through
its three repair rounds in the same way but slowly (82, 14 and 0 slew and capacitance violations)
and was still at 88 violations in a later detailed route after 3.5 h when it was stopped. The
cause is not traced: the gated lane has about 9% more wire (1.34 against 1.23 mm after the first
detailed route), more slew and capacitance repair in the first round, and the gates' enable nets
and the many small clock branches run through the area that the lane's detailed routing cleared
last in earlier releases (runs/lane-routing-4.rst). The next step is to read the violations'
places and the first round's repair buffers on the routed database before another build.

Not run
-------

The top, the lane change and its repeat, the sign-off runs with ``--record`` and ``--release``,
``make checks``, ``make views``, ``make power``, ``make flat-timing-eco`` and ``make
power-top-eco`` were not run on release 1.2. Both power targets are therefore unmeasured on routed
data; the placement estimates of runs/power-1.rst are 23.7 mW and 69.9 mW at tt.
