Lane routing 3: pins on every second met5 track, boundary buffers, repair after antenna repair
==============================================================================================

The lane of this pass (commit e21ed52) differs from lane-route-3 in four points, each taken from
the first full sign-off (runs/signoff-1.rst) and the top's routing (runs/top-routing-2.rst):

- The 104 pins moved from a 3.4 um to a 6.8 um pitch, from the core's north edge down to 342 um
  (``Pins: 104 from 342.38 to 1042.78 um on the east edge``), each pin centre on a met5 track of
  the top. The met3 strip along the pin edge, 1.2 um deep, is closed to the lane's own wires
  except in a 1.2 um window round each pin.
- Every input drives one buf_16 and every output comes from one (``buffer_ports``); the pin nets
  are marked so that repair leaves them alone. The reset already arrived with two buf_16 from
  synthesis, and the ten unread broadcast inputs drive nothing
  (``Boundary buffers: 94; inputs that drive nothing: 10``).
- Setup repair works with ``scan_en`` held at 0, as sign-off's func mode times the lane. With it
  free, the flow's worst paths were the enable's buffer tree into the scan-enable pins, about
  1.2 ns over the functional period; shift times them at 50 ns.
- After antenna repair at global route, a second electrical repair and a second antenna repair.

The abstract now closes the lane's layers over the outline instead of writing the database's
shapes, so that the abstract of the clock-tree database, on which the top is drawn, has the same
shapes as that of the routed lane. It leaves met4 out (see runs/top-routing-3.rst).

Global route
------------

Run lane-grt-5 (8 threads) had the first three changes. The global route had no overflow, with
the same use of met2 as lane-grt-4 (49.8%), and functional setup at the slow corner was +0.282 ns.
Repair left no pin over the slew limit, but antenna repair then inserted 327 jumpers and 1,660
diodes, and afterwards 267 pins were over the 1.5 ns slew limit again, up to 2.24 ns, on nets
with five to seven of the new diodes::

    u_extrap.set_index[5]$_DFFE_PP_/Q       1.50    2.24   -0.74 (VIOLATED)

A second ``repair_design`` on the same database, tried on its own, took the 265 slew and
capacitance violations to none with 29 buffers and 91 resized cells. The flow now runs it after
antenna repair, reroutes what it moved, and repairs antennas once more. Run lane-grt-6 (8
threads, commit e21ed52)::

    met1            121617         36154           29.73%             0 /  0 /  0
    met2            156194         77816           49.82%             0 /  0 /  0
    met3            110878         24749           22.32%             0 /  0 /  0
    met4             76199         34284           44.99%             0 /  0 /  0

    setup slow  wns   -1.180 ns  tns   -117.652 ns
    hold  fast  wns    0.090 ns  tns      0.000 ns
    setup slow  wns    0.447 ns  tns      0.000 ns  functional, scan_en at 0

No pin over its slew or capacitance limit, and no net over the antenna limit
(``[INFO GRT-0012] Found 0 antenna violations.``). The first summary line is on the flow's own
constraints, with ``scan_en`` free.

Detailed route
--------------

Run lane-route-4 (8 threads, twelve passes) followed lane-grt-6 with fill placed afterwards, so
that antenna repair could still add diodes on the detailed routes. Its violations fell as in
lane-route-3: 19,797, 14,745, 13,657, 3,977, 1,500, 767, 304, 195, 164, 100, 37 and 21, again in
one knot of cells around (470 to 500, 820 to 850) um, on met1. After the twelfth pass 128 nets
(153 pins) were over the antenna limit, though global route had left none: the detailed router's
detours went up to 5.2 times over the limit, 1.3 times at the median. Antenna repair put in 334
diodes, and the second detailed route that was to connect them started again from every net:
13,721 violations after its first pass. With four passes it would have ended near 4,000, so the
run was stopped, and the flow went back to fill before detailed routing and no repair after it.
The antenna nets of the detailed routes are reported (``route_antenna.rpt``).

Run lane-route-5 (8 threads, commit c426502) is the same route with fill placed first and no
repair after it. Its twelve passes went 19,723, 14,809, 13,705, 4,152, 1,398, 849, 635, 368, 253,
211, 73, 45 and 25::

    Viol/Layer        met1   met2   met4
    Metal Spacing        1      1      0
    Short               11      6      6

The met1 and met2 markers lie in the same knot as before; the six met4 shorts join VGND and two
signals at the datapath's edge just north of the bank (y 409.4 um). Total wire length was
1,264,018 um. 151 nets are over the antenna limit on the detailed routes.

On extracted parasitics the final stage gives, at the slow corner with ``scan_en`` at 0,
+0.298 ns setup, and +0.116 ns hold at the fast corner; the clock reaches the registers after
3.372 ns at the slow corner, all within 0.420 ns of the mean (``make floorplan-figures``). The
abstract and the timing views of the routed lane were written, and the abstract is the same file,
byte for byte, as the one written from the clock-tree database on which the top was drawn.

.. image:: lane-route-5.png
   :width: 300

The routed lane (``make layout-images``): met1 blue, met2 red, met3 green, met4 ochre, met5
violet. The bank in the south-west corner with its met5 supply straps, the datapath north of it,
the empty pocket east of the bank with the pin wires of the southern pins crossing it.
