Phalaborwa-MPDTC specification
==============================

Phalaborwa-MPDTC is the model predictive direct torque control engine of a three-level NPC
medium-voltage drive. Once in every 25 us sample it takes the front end's measurements, predicts
the machine one step ahead to cover the computation delay, evaluates every admissible two-step
switching sequence in four identical lanes and sends the winner's first step to the gate-drive
timer as an 8-bit command. A 32-bit status word per sample goes back to the front end's flux
observer. The engine is built in sky130hd at 80 MHz, so a sample is 2,000 cycles. It has about
76,000 placed cells and six 256x32 SRAMs, in four hardened lane partitions (``mpdtc_lane``,
instances ``u_lane0`` to ``u_lane3`` from west to east) under the top level ``mpdtc``.

The ports, packets and words seen at the ports are specified in the Phalaborwa-MPDTC
interface.

Operation in a sample
---------------------

A sample begins when a measurement header is accepted. The header carries the switch state that
the gate-drive timer applies at that moment, as read back by the front end (the applied state
u0), and the twelve payload words carry the measured fluxes, currents, voltages, speed and
references. When the last payload word has arrived the engine works through these steps:

1. It checks that the hysteresis bounds and the speed band of the sample are configured.
2. It reads the band's coefficients and predicts the stator and rotor flux, the neutral-point
   voltage and the phase currents at the next sampling instant from the measurements and u0.
3. At the same time it enumerates every admissible two-step sequence from u0 and deals the
   candidates round-robin to the four lane banks, one candidate per cycle.
4. It broadcasts the coefficients, the predicted state and the bounds to the lanes, which then
   run the machine model through both steps of each candidate and keep their best one.
5. The reduction picks the best of the four lane results. Its first step leaves as the command,
   together with the status word.

A sample ends with its status word also when it sends no command, because its packet was dropped or
its band or bounds were not configured. The next packet is held off until that status word has
left, so a bank is never written while it is read and a sample without a command cannot stall the
stream. The engine always enumerates from the applied state in the header and never from its own
last command, because that register is lost at reset while the drive keeps switching. When the two
differ the status word flags it.

Number formats and arithmetic
-----------------------------

Values and coefficients
~~~~~~~~~~~~~~~~~~~~~~~

Every state, current, flux, derived quantity and bound is a *value*, an 18-bit two's complement
number in Q3.15 (from -4 to 4 - 2^-15). Coefficients are stored as 16-bit two's complement Q2.14
numbers and are used as 18-bit operands ``c18 = sext18(c16) << 1``, which is the same number in
Q3.15 with a zero LSB. The top converts them before they reach the predictor or the broadcast,
so every multiplier in the design sees 18-bit operands. ``sat(x)`` clamps an integer to
[-131,072, 131,071].

Sum of products
~~~~~~~~~~~~~~~

All multiplications go through one primitive, the sum of products::

    SOP(pre; +/-a1*b1, +/-a2*b2, ...) = sat( ((pre << 15) + 16384 + sum(+/-ai*bi)) >>> 15 )

``pre`` is a value or 0, ``>>>`` is an arithmetic shift (a floor division by 32,768) and the sum
is exact. The multiplier's accumulator has 38 bits, which hold the preload and seven full-scale
products, so no sum of the design (at most three products) overflows it and the order of
accumulation does not change the result. The result is rounded once, with an exact
half LSB going towards plus infinity. For example ``SOP(0; 1*16384) = 1`` and
``SOP(0; -1*16384) = 0``, ``SOP(0; 16384*16384) = 8192`` (0.5 x 0.5 = 0.25), and
``SOP(0; 131071*131071)`` saturates to 131,071.

The voltage vector of a switch state u = (ua, ub, uc), with each level in {-1, 0, +1}, enters as
``n_alpha(u) = (2*ua - ub - uc) * 8192`` and ``n_beta(u) = (ub - uc) * 8192``. This is the
vector divided by 4, which is exact in Q3.15. The input gains b_alpha and b_beta are stored at
four times their value to make up for it.

Machine model step
~~~~~~~~~~~~~~~~~~

One switching step STEP(psi_s, psi_r, vn, i_abc, u) gives the stator flux (psa, psb), the rotor
flux (pra, prb) and the neutral-point voltage vn after the step. The coefficients are those of
the sample's speed band (their indices are listed in the interface, section Configuration map),
and ba and bb are the input gains scaled by the DC-link voltage::

    psa' = SOP(psa; a_ss*psa, a_sr*pra, ba*n_alpha(u))
    psb' = SOP(psb; a_ss*psb, a_sr*prb, bb*n_beta(u))
    pra' = SOP(pra; a_rs*psa, a_rp*pra, -a_rq*prb)
    prb' = SOP(prb; a_rs*psb, a_rp*prb, +a_rq*pra)
    in   = sat(sum of i_x over the phases x with u_x == 0)     (0 when no phase is at 0)
    vn'  = SOP(vn; k_n*in)

The neutral-point current ``in`` is the sum of the currents of the phases that the state
clamps to the middle point.

Torque, flux and currents
~~~~~~~~~~~~~~~~~~~~~~~~~

At any point the torque T (the flux cross product), the squared stator flux magnitude F and the
phase currents follow from the fluxes. T is negative when the machine motors at positive speed,
and the torque reference ``tref`` uses the same sign::

    T      = SOP(0; psa*prb, -psb*pra)
    F      = SOP(0; psa*psa, psb*psb)
    ialpha = SOP(0; g_s*psa, -g_r*pra)
    ibeta  = SOP(0; g_s*psb, -g_r*prb)
    hb     = SOP(0; h*ibeta)
    ia     = ialpha
    ib     = sat(-(ialpha >>> 1) + hb)
    ic     = sat(-(ialpha >>> 1) - hb)

The test cases carry the currents at half scale (a value of 1 is 2 per unit), so that g_s and
g_r of their machine fit Q2.14. This is a property of the test machine, not of the hardware.

Prediction
~~~~~~~~~~

The predictor (``u_predict``) moves the measured state one step on with the applied state u0, so
that the candidates start from the state at the instant their first step will be applied. It
also forms the absolute bounds from the references and the half bands::

    ba = SOP(0; b_alpha*vdc)          bb = SOP(0; b_beta*vdc)
    (psi_s1, psi_r1, vn1) = STEP(measured psi_s, psi_r, vn, measured i_abc, u0)
    (ia1, ib1, ic1) = currents at (psi_s1, psi_r1)
    T0 = T at (psi_s1, psi_r1)        F0 = F at psi_s1
    tlo = sat(tref - ht)              thi = sat(tref + ht)
    flo_m = max(sat(fref - hf), 0)    fhi_m = max(sat(fref + hf), 0)
    flo = SOP(0; flo_m*flo_m)         fhi = SOP(0; fhi_m*fhi_m)
    vlo = sat(-hv)                    vhi = sat(hv)

The flux bounds are squared because F is the squared magnitude.

Candidates
----------

Admissible sequences
~~~~~~~~~~~~~~~~~~~~

A two-step sequence (u1, u2) from the applied state u0 is admissible when every phase moves by
at most one level in each step, which is the NPC rule against switching directly between the
positive and negative rails. For a phase at level l0 the admissible pairs (l1, l2) have
``|l1 - l0| <= 1`` and ``|l2 - l1| <= 1``. They are listed by l1 ascending and then l2
ascending, and the position in this list is the phase's pair number.

=========  ==================================================================  =====
l0         pairs (l1, l2) in order                                             count
=========  ==================================================================  =====
0          (-,-) (-,0) (0,-) (0,0) (0,+) (+,0) (+,+)                            7
+1         (0,-) (0,0) (0,+) (+,0) (+,+)                                        5
-1         (-,-) (-,0) (0,-) (0,0) (0,+)                                        5
=========  ==================================================================  =====

With Na, Nb and Nc pairs for phases a, b and c and pair numbers pa, pb and pc, the candidate's
enumeration index is ``n = (pa*Nb + pb)*Nc + pc``, and a sample has ``N = Na*Nb*Nc``
candidates, from 125 (no phase at 0) to 343 (all phases at 0). The transition count is
``t = sum over the phases of |l1 - l0| + |l2 - l1|`` (0 to 6).

For example, from u0 = (+,+,+) every phase has 5 pairs, so N = 125. Candidate n goes to lane
``n mod 4`` at bank address ``n div 4``, and the last four candidates (n >= N - 4) carry the
last flag, one in each lane. The candidate word is defined in the interface, section Candidate
word.

=====  ==========  =======  =======  ===  ====  =======  ===============
n      pa, pb, pc  u1       u2       t    lane  address  candidate word
=====  ==========  =======  =======  ===  ====  =======  ===============
0      0, 0, 0     (0,0,0)  (-,-,-)  6    0     0        ``0x0006fc0``
1      0, 0, 1     (0,0,0)  (-,-,0)  5    1     0        ``0x000d3c0``
24     0, 4, 4     (0,+,+)  (-,+,+)  2    0     6        ``0x00c25d4``
62     2, 2, 2     (0,0,0)  (+,+,+)  6    2     15       ``0x01f6540``
124    4, 4, 4     (+,+,+)  (+,+,+)  0    0     31       ``0x23e0555``
=====  ==========  =======  =======  ===  ====  =======  ===============

Lane 0 gets 32 of these 125 candidates and lanes 1 to 3 get 31. From (0,0,0) lanes 0 to 2 get
86 of the 343 candidates and lane 3 gets 85. The enumerator (``u_enum``) writes one candidate
per cycle in index order, starting right after the lane clear of the sample.

Evaluation
----------

Each lane runs the model through both steps of a candidate, starting from the broadcast state
(psi_s1, psi_r1, vn1) and currents i1 = (ia1, ib1, ic1)::

    (psi_s2, psi_r2, vn2) = STEP(psi_s1, psi_r1, vn1, i1, u1)
    T1 = T at (psi_s2, psi_r2)        F1 = F at psi_s2
    i2 = currents at (psi_s2, psi_r2)
    (psi_s3, psi_r3, vn3) = STEP(psi_s2, psi_r2, vn2, i2, u2)
    T2 = T at (psi_s3, psi_r3)        F2 = F at psi_s3

Each of the three controlled quantities has a series q0, q1, q2 and bounds (lo, hi): torque
(T0, T1, T2) within (tlo, thi), squared flux (F0, F1, F2) within (flo, fhi) and neutral-point
voltage (vn1, vn2, vn3) within (vlo, vhi). Its violation at a point is
``v(q) = max(q - hi, lo - q, 0)``, computed exactly (0 to 2^18 - 1).

Feasibility
~~~~~~~~~~~

A quantity is feasible when at each step it is within its bounds or its violation shrinks::

    feasible_q = (v(q1) == 0 or v(q1) < v(q0)) and (v(q2) == 0 or v(q2) < v(q1))

A candidate is feasible when torque, flux and neutral-point voltage are all feasible.

Extrapolation and length
~~~~~~~~~~~~~~~~~~~~~~~~

Each quantity is extrapolated linearly from q1 and q2 to the point where it leaves its band. A
quantity outside its band that moves towards it is extrapolated through the band to the opposite
bound, so the crossing that counts is always the one at which the quantity leaves the band, never
the one at which it enters. With ``d = q2 - q1``:

=========  =============  ===========
case       numerator      denominator
=========  =============  ===========
d > 0      hi - q2        d
d < 0      q2 - lo        -d
=========  =============  ===========

The number of whole steps is ``Q = 1023`` for d = 0, ``Q = 0`` when the numerator is 0 or
negative, and ``Q = min(floor(num / den), 1023)`` otherwise. The divider delivers a 10-bit
quotient that saturates at 1,023 for every value of ``MULTIPLIERS``. The extrapolated length of
the candidate counts the two predicted steps too::

    L = min(2 + min(Q_T, Q_F, Q_V), 1023)

so L lies between 2 and 1,023.

Cost and order
~~~~~~~~~~~~~~

The cost of a feasible candidate is its transitions per extrapolated step, t / L. Costs are
compared by cross-multiplication, so no divider is needed there. Candidate a is better than
candidate b when:

1. a is feasible and b is not, or
2. both are feasible and ``a.t * b.L < b.t * a.L``, or the costs are equal and a has the longer
   L, or the lengths are equal too and a has the lower index, or
3. neither is feasible and a has the smaller worst violation at step two,
   ``W = max(v(T2), v(F2), v(vn3))``, or the same W and the lower index.

Indices are unique, so this is a total order and the winner does not depend on how the
candidates were dealt to the lanes or in which order the reduction sees them. When no candidate
of the sample is feasible, the winner is therefore the one with the smallest worst violation at
step two, and the command and status word flag it.

Example
~~~~~~~

Take torque bounds 80 to 100 (in LSB) and a predicted torque T0 = 114, above the band. Flux and
neutral-point voltage are assumed not to limit either candidate. The column feasible gives the
torque violations at the three points.

=========  ===  ===  =====  ====================  ====================  ===  ====
candidate  T1   T2   t      feasible              Q_T                   L    cost
=========  ===  ===  =====  ====================  ====================  ===  ====
A          112  110  2      yes (14, 12, 10)      (110 - 80) / 2 = 15   17   2/17
B          98   95   1      yes (14, 0, 0)        (95 - 80) / 3 = 5     7    1/7
=========  ===  ===  =====  ====================  ====================  ===  ====

Candidate A is still above the band and falling, so it is extrapolated through the band to the
lower bound, which it reaches after 15 more steps. Candidate B is inside the band and leaves it
at 80 after 5 more steps. The cross products are 2 x 7 = 14 for A against 1 x 17 = 17 for B, so
A wins with the lower cost although it switches twice. Had the crossing been taken where A enters
the band (at 100, after 5 steps), A would have had L = 7 and lost, which is the ambiguity that
this rule removes.

Units
-----

Top level
~~~~~~~~~

=====================  ================  =========================================================
module                 instance          function
=====================  ================  =========================================================
``mpdtc_stream``       ``u_stream``      framing, measurement registers, 16-word staging buffer
``mpdtc_coef``         ``u_coef``        coefficient tables ``u_table_a`` and ``u_table_b``,
                                         bound registers, valid masks, swap, copy and band read
``mpdtc_predict``      ``u_predict``     prediction and bounds, two ``mpdtc_mult``
``mpdtc_enum``         ``u_enum``        enumeration and dealing to the lane banks
``mpdtc_bcast``        ``u_bcast``       broadcast words to the lanes
``mpdtc_reduce``       ``u_reduce``      result capture at the middle, two-level tournament
``mpdtc_output``       ``u_output``      command and status registers
``mpdtc_reset_sync``   ``u_reset_sync``  two-flop reset synchronizer
``mpdtc_lane``         ``u_lane0..3``    hardened lane partitions
=====================  ================  =========================================================

A sample is confirmed when its measurement packet is complete and the coefficient store finds
its bounds and band valid in the active mask. Nothing reaches the lanes before that, so they never
see a clear word for a dropped or unconfigured sample. The store then reads words 0 to 5 of the
band (coefficients 0 to 11), because words 6 and 7 hold only reserved coefficients. At the same
time the broadcast unit sends the clear word, and the enumerator deals the first candidate one
cycle after it. Broadcast words 0 to 8 follow once the band is loaded and words 9 to 26 once the
predictor is done, in address order, and the start word comes in the cycle after word 26.

The predictor runs a fixed schedule of 26 cycles on its two multipliers. Besides the 26 products
of the formulas (2 gains, 13 for the step, 5 for the currents, 4 for T0 and F0 and 2 squares), it
forms every addition as an exact sum of products in an idle multiplier cycle. A product with 1.0
(``0x08000``) or 0.5 (``0x04000``) adds a value exactly and the multiplier saturates the sum, so
the neutral current, the bounds tlo, thi, flo_m, fhi_m and vlo, and ib1 and ic1 take 10 more
products, and the unit needs no wide adder of its own. A result lasts in its accumulator only until
the next sum on that multiplier reaches its third stage, so every result is captured in the cycle
it appears.

The reduction captures the four lane results in registers at the middle of the strip, with only
the multiplexer that holds them in front, compares lane 0 against lane 1 and lane 2 against
lane 3 in one cycle, then the two winners in the next, and the output unit registers the command
and the status word. A cost comparison forms
``a.t * b.L - b.t * a.L`` as one carry-save difference of six shifted rows. Its sign comes from a
single 14-bit adder, and equality from a zero test on the carry-save pair, which needs no carries.
The last of the four ``res_valid`` pulses is followed by ``cmd_valid`` after 4 cycles, against
the bound of 5 in the statement of work, section Targets. An assertion in the reduction checks
the bound in every simulation.

The stream parser drops a packet at its header for the checks that need only the header (type,
count, a phase coded ``2'b10``, ``in_last`` on the header). The configuration region is checked
at the packet's last word instead, which gives the same outcome at the ports. The drop of a
measurement header is reported one cycle later than the drop of an open packet, so that its
status word carries the commit flag of its own boundary.

Lane
~~~~

===========================  ===================  ===============================================
module                       instance             function
===========================  ===================  ===============================================
``mpdtc_sram``               ``u_bank``           candidate bank
``mpdtc_lane_bank``          ``u_bank_control``   write and read addresses, prefetch register
``mpdtc_lane_broadcast``     ``u_broadcast``      broadcast value registers
``mpdtc_lane_datapath``      ``u_datapath``       ``MULTIPLIERS`` multipliers (``mpdtc_mult``),
                                                  operand selects and value registers
``mpdtc_lane_schedule_pkg``                       the generated schedule tables
``mpdtc_lane_extrap``        ``u_extrap``         violations, feasibility and two sets of three
                                                  dividers (``mpdtc_divider``, for T, F and V)
``mpdtc_lane_select``        ``u_select``         best candidate
===========================  ===================  ===============================================

The SRAM wrapper ``u_bank`` sits directly in ``mpdtc_lane``, with its control ``u_bank_control``
beside it, and the result registers at the pins belong to ``mpdtc_lane`` too.

The clear word resets the bank's write and read addresses, empties the prefetch register and the
candidate stages and clears the best result. Candidates are written at consecutive addresses. In
any cycle without a write the bank control reads the next address into the one-candidate
prefetch register, provided that the register is empty or being emptied and that the address was
written in an earlier cycle. The start word starts the slot counter, and at every slot boundary
(every S cycles) the candidate in the prefetch register enters the datapath. The first boundary
is the cycle after the start word, a candidate issues its first product in the cycle after its
boundary, and a read in cycle c fills the prefetch register for a boundary in cycle c + 2 or
later. A boundary that finds the register empty leaves its slot empty, and no candidate is taken
after the one with the last flag.

A candidate issues its products over its first two slots. In cycle E of its schedule the
extrapolation reads the torque, flux and neutral-point values of both steps at once, forms the
violations and loads one divider per quantity. Each candidate in flight has its own set of three
dividers, used alternately, so a divide may take two slots. The 10-bit quotient with saturation is
ready 11 cycles after the load at every value of S. The length follows, and the selection compares
the candidate with the best so far. When the candidate with the last flag has been compared, the
lane registers its best candidate at the pins with a one-cycle ``res_valid``.

The violations v(q0) of the broadcast point are needed by every feasibility test of the sample, so
they are computed once. In the cycle after the start word the extrapolation pipeline takes q0 in
place of q1 and keeps the three violations until the next sample.

Each multiplier has three registered stages: operand select, a Booth radix-4 carry-save tree and
the final adder with accumulation (preload ``(pre << 15) + 16384``, then add or subtract each
product). At the slow corner a stage holds about 10 ns of logic, and a two-stage 18x18 product
needs about 11 ns, which is why there are three. When the last product of a sum issues in cycle
c, the sum is in the accumulator throughout cycle c + 3, so a product that uses it can issue in
cycle c + 3.

The candidate slot S is 12 cycles for four multipliers, 10 for five and 8 for six. A candidate
needs 39 products (22 for step one and 17 for step two, listed below). Because each step's state
feeds the next step through the multipliers, two candidates share the multipliers in every slot.
A larger ``MULTIPLIERS`` shortens the slot and the latency and changes no result.

Lane schedule
~~~~~~~~~~~~~

The products of one candidate are these:

======  ============================================================  ========
step    sums (products)                                               products
======  ============================================================  ========
one     psa2, psb2, pra2, prb2 (3 each), vn2 (1), T1 (2), F1 (2),     22
        ialpha2 (2), ibeta2 (2), hb2 (1)
two     psa3, psb3, pra3, prb3 (3 each), vn3 (1), T2 (2), F2 (2)      17
======  ============================================================  ========

A schedule is valid when every sum issues on one multiplier in consecutive cycles, every product
issues no earlier than three cycles after the last product of each sum whose result it uses
(plus the adder cycles in between, as for ib2, ic2 and the neutral-point current of step two), no
multiplier issues twice in one cycle of the slot (counted modulo S), and every result is used or
captured before a later sum on that multiplier reaches its third stage. The schedules are
generated by ``tools/lane_schedule.py`` into ``rtl/mpdtc_lane_schedule_pkg.sv``, one for each
value of ``MULTIPLIERS``.

The tables below give the generated schedules, one row per cycle of the slot and one column per
multiplier (``u_datapath.g_mult[m]``). An entry names the product that issues there by its sum
and its place in the sum's issue order, which is the order of the formulas except that psa3 and
psb3 issue their input-gain product first. Entries marked (2) belong to the candidate in its
second slot, the others to the one in its first slot. The adders form the neutral current of
step one in cycle 0, ia2, ib2 and ic2 in cycle 12 and the neutral current of step two in cycle 13
of the candidate, at every value of ``MULTIPLIERS``.

Four multipliers, S = 12:

=====  ===========  ===========  ===========  ===========
cycle  mult 0       mult 1       mult 2       mult 3
=====  ===========  ===========  ===========  ===========
0      pra2.1       psa2.1       prb2.1       psb2.1
1      pra2.2       psa2.2       prb2.2       psb2.2
2      pra2.3       psa2.3       prb2.3       psb2.3
3      vn3.1 (2)                 vn2.1        T2.1 (2)
4                                             T2.2 (2)
5      ibeta2.1     psa3.1       prb3.1       psb3.1
6      ibeta2.2     psa3.2       prb3.2       psb3.2
7      ialpha2.1    psa3.3       prb3.3       psb3.3
8      ialpha2.2    T1.1         pra3.1       F1.1
9      hb2.1        T1.2         pra3.2       F1.2
10     F2.1                      pra3.3
11     F2.2
=====  ===========  ===========  ===========  ===========

Five multipliers, S = 10:

=====  ===========  ===========  ===========  ===========  ===========
cycle  mult 0       mult 1       mult 2       mult 3       mult 4
=====  ===========  ===========  ===========  ===========  ===========
0      pra2.1                    prb2.1       psa2.1       psb2.1
1      pra2.2       vn2.1        prb2.2       psa2.2       psb2.2
2      pra2.3       T2.1 (2)     prb2.3       psa2.3       psb2.3
3                   T2.2 (2)     F2.1 (2)
4                                F2.2 (2)                  vn3.1 (2)
5      pra3.1       F1.1         ibeta2.1     psa3.1       ialpha2.1
6      pra3.2       F1.2         ibeta2.2     psa3.2       ialpha2.2
7      pra3.3       T1.1         prb3.1       psa3.3       psb3.1
8                   T1.2         prb3.2                    psb3.2
9      hb2.1                     prb3.3                    psb3.3
=====  ===========  ===========  ===========  ===========  ===========

Six multipliers, S = 8:

=====  ===========  ===========  ===========  ===========  ===========  ===========
cycle  mult 0       mult 1       mult 2       mult 3       mult 4       mult 5
=====  ===========  ===========  ===========  ===========  ===========  ===========
0      T1.2 (2)     pra2.1                    psa2.1       prb2.1       psb2.1
1      hb2.1 (2)    pra2.2       vn2.1        psa2.2       prb2.2       psb2.2
2      F2.1 (2)     pra2.3       T2.1 (2)     psa2.3       prb2.3       psb2.3
3      F2.2 (2)     F1.1 (2)     T2.2 (2)
4                   F1.2 (2)
5      ialpha2.1    ibeta2.1     pra3.1       psb3.1       prb3.1       psa3.1
6      ialpha2.2    ibeta2.2     pra3.2       psb3.2       prb3.2       psa3.2
7      T1.1         vn3.1 (2)    pra3.3       psb3.3       prb3.3       psa3.3
=====  ===========  ===========  ===========  ===========  ===========  ===========

The extrapolation read E and the cycle H from which the best result includes the candidate are
counted from the candidate's first issue (cycle 0). The distances to the bounds are registered at
the end of cycle E, the dividers load at the end of E + 1 and deliver 11 cycles later, the length
is registered in E + 12, and the selection registers the candidate with its cross products in E +
13 and compares it in E + 14, so H = E + 15. The start word reaches the lane two cycles before the
first candidate's first issue, and ``res_valid`` follows one cycle after the last candidate's
update. A lane with N candidates and no empty slot therefore takes ``(N - 1) S + H + 3`` cycles
from the start word to ``res_valid``.

=====  =====  =============  ==========  ===============  ====  ====================
M      S      multiplier     last issue  extrapolation    H     start word to
              cycles used                read E                 ``res_valid``, N = 86
=====  =====  =============  ==========  ===============  ====  ====================
4      12     39 of 48       16          19               34    1,057
5      10     39 of 50       14          17               32    885
6      8      39 of 48       15          18               33    716
=====  =====  =============  ==========  ===============  ====  ====================

Memories
--------

All six memories are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um) behind the
wrapper ``mpdtc_sram``. Only port 0 is used. Port 1's pins are spread over three sides of the
macro, so its inputs are tied inactive (``csb1`` high) and its outputs are left open.

==========================  =================================  =======  ==========================
memory                      instance                           words    content
==========================  =================================  =======  ==========================
candidate bank, per lane    ``u_lane*/u_bank/u_macro``         256x32   one candidate word each
coefficient table A         ``u_coef/u_table_a/u_macro``       256x32   32 bands of 8 words
coefficient table B         ``u_coef/u_table_b/u_macro``       256x32   32 bands of 8 words
==========================  =================================  =======  ==========================

The macro registers its inputs on the rising edge and drives read data after the falling edge
of the next cycle, so a read requested in cycle c is captured at the end of cycle c + 1. Read
data goes straight into a register beside the macro with no logic in between, which leaves half
a cycle for that wire. From the falling edge this is 6.25 - 0.375 (uncertainty) - 0.53 (the ``dout``
delay of 0.48 ns with the 10% derate) - 0.3 (setup) = about 5.0 ns (estimate, typical SRAM
view).
The ``dout`` pins are characterized up to 27.6 fF, which limits that wire to about 100 um, so
the read registers sit in a row along the macro's pins. Only a typical Liberty view of the macro
exists, so every timing figure through it carries a 10% derate and is an estimate.

Candidate bank
~~~~~~~~~~~~~~

Bank writes have priority over reads. A lane is written at most every fourth cycle (the dealer
serves the lanes in turn) and needs a read every S cycles. Because the lane reads ahead into its
prefetch register, a write never moves the static schedule. Without the prefetch register, writes
to a lane fall on one phase modulo 4 and the reads on one phase modulo S, so in one lane every
read would meet a write. Candidates can still arrive after the start word, because dealing 343
candidates takes 343 cycles, but the dealer stays ahead of every lane from the first slot on.

The macro registers its own inputs, so the bank's enable, address and write data come from the
lane's candidate pins through the bank control's multiplexer without a register of their own.
That path uses the lane's input budget. The prefetch register takes the read data on a clock
gated by the returning read.

Coefficient tables
~~~~~~~~~~~~~~~~~~

The two tables take the roles of an active and a shadow copy. Configuration packets are staged
in the stream interface and written to the shadow table or the shadow bound registers only once
they are complete, and a completed packet arms a commit. At the next sample boundary (the
acceptance of a measurement header) an armed commit swaps the roles of the tables, copies the
shadow bound registers into the active ones and the shadow valid mask into the active mask, and
disarms. The new active table is then copied into the new shadow table in the background, one
word per cycle. The copy is busy from the second cycle after the header for 259 cycles (256 reads
and the three-cycle read pipeline). The band read of a sample has priority over the copy's reads,
which then wait, and adds its 6 cycles when it falls into the copy. A staged packet is written
one word per cycle from the third cycle after its last word, or after the copy if that is still
busy, and it arms the commit with its last word. Configuration packets are held off until the
copy and the staged write end. The shadow mask and shadow bound registers are not changed by the
swap, so after the copy both copies agree again.

The valid mask has one bit per speed band and one for the bounds, in an active and a shadow
copy, and a reset clears both. A band's shadow bit is set when one staged packet writes all eight
words of the band, and the bound bit when one packet writes all three bound words. A partial
write leaves a bit as it was. A sample whose bounds or band are not valid in the active mask
after its own boundary is unconfigured: the packet is consumed, no command is sent and the
status word says which was missing (bounds first). No word that was never written can therefore
reach a command, whatever the SRAMs held at power-up.

Clock, reset and test
---------------------

Clock
~~~~~

There is one clock, ``clk``, at 80 MHz in mode ``func`` and 20 MHz in mode ``shift``. It enters
at the west end and runs on a buffered met5 trunk to the middle of the strip, where it fans out
to the four lane clock pins and the top's registers. Each lane pin has a ``clkbuf_16`` of its own
at the edge of the middle column, level with the pin. The inner lanes' pins face the column, so
their buffers stand beside them. The outer lanes' pins face the plain channels, where no cell may
stand, so their buffers drive across the inner lanes on met5 and their clock comes about 0.2 ns
later at ss. Small clock buffers ahead of the inner lanes' branches level the four pins. The top's
tree is then balanced against each lane's own insertion delay, taken from the lane's timing view,
and the SRAM clock pins hang on the register tree rather than on a tree of their own. Every path
between a lane and the top is a single-cycle path, so flat timing with the extracted parasitics
of both levels is the judge of this balance.

The lane's insertion delay depends on the edge at its clock pin, because the pin's own net runs
about 400 um inside the lane to its root buffer. In the routed lane alone it grows from 2.753 ns
behind an ideal edge to 2.969 ns behind a 0.5 ns edge at ss (1.014 to 1.078 ns at ff). The lane
therefore has a transition budget at its clock pin, which the top must meet at every lane:

=======  ==========  =========================================================
corner   budget      reason
=======  ==========  =========================================================
ss       0.55 ns     The lane is signed off behind a ``buf_4`` at every input,
                     clock included, as its port budgets state. That driver
tt       0.35 ns     gives the lane's own clock net a rising edge of 0.54,
                     0.31 and 0.21 ns (run lane-route-14), rounded up here, so
ff       0.25 ns     the lane is signed off at the edge of its budget.
=======  ==========  =========================================================

The lane's timing views are written with the budget's edge at the clock pin, one corner to a
session, so the insertion that the top balances against is the lane's insertion at that edge
(``constraints/mpdtc_lane.clock_edge.sdc``).

Inside a lane the clock pin stands on the pin edge at 573 um, in the group between the candidate
and result pins, and the registers' centre lies at (389, 703) um. The tree builder puts its root
buffer among the three clock gates, at (360, 609) um, so the pin's own net runs about 400 um west
to it, and the gates and registers then lie within about 300 um of the root. The root drives a
small tree to the three gates and to the 64 ungated registers, with delay buffers that bring the
short branches level with the long ones. Each gate then drives an H-tree of its own, so the
branches have these depths at the clock-tree stage of run lane-route-6:

===============================  =========  ======
branch                           registers  levels
===============================  =========  ======
datapath, extrapolation, select  2,019      7
broadcast value registers        486        9
prefetch register                26         11
ungated registers                64         12
===============================  =========  ======

The tree builder leaves a few registers on branch nets, among the next level's buffers, where they
arrive up to 0.4 ns early and see the slow edge of a net that drives a dozen ``clkbuf_16``
(228 ps at tt in run lane-route-5). The flow moves each of them to the nearest leaf net below its
own branch (five in lane-route-6). The registers' mean insertion delay at ss then fell from 3.372
to 3.200 ns and their spread from 0.588 to 0.261 ns, every register within 0.152 ns of the mean.

With the 21 gates of release 1.2 the root drives a tree to every gate in the same way, and the
branches have 8 to 13 levels. The builder reaches the gates at different depths, so the flow puts
a small clock buffer (``clkbuf_2``) ahead of each gate whose registers come more than 0.10 ns
before the register mean at ss, round by round (``flow/lib/clock_tree.tcl``). At the clock-tree
stage of run lane-route-18 one such buffer took the registers from 0.315 ns before the mean (run
lane-route-16, without the step) to -0.237 to +0.226 ns about a mean of 3.202 ns.

At the top the builder reaches its 46 gates at different depths of its tree of gates, and when it
balances latency it adds a chain of delay buffers behind a root. The same step there also takes
each leaf of the ungated tree, and a gated branch more than 0.25 ns after the mean moves up one
level of the tree, once. At the clock-tree stage of run top-route-17 16 gates moved up and 125
small buffers went ahead of branches. The branches had come from 0.322 ns before to 0.454 ns
after the register mean, and after the tree stage every register lay within -0.172 and +0.169 ns
of a mean of 5.819 ns at ss
(runs/power-1.rst and runs/lane-repair-2.rst give the steps' history).

Reset
~~~~~

``rst_n`` is asserted asynchronously and released through the two-flop synchronizer at the top.
The synchronized reset drives the top's registers and the lanes' ``rst_n`` pins, and its release
is timed (recovery and removal). In ``test_mode`` the synchronizer is bypassed so that the
tester controls reset. The reset crossing is therefore declared for ``func`` only, and ``shift``
has its own entry.

A reset has these effects:

* The control state is cleared: the stream parser, both valid masks, the armed commit, the
  background copy and the staged write, the table roles (table A becomes active), the sticky flag
  ``other_dropped``, the status parity and the record of the last command, the sequencers of the
  predictor, enumerator, broadcast and reduction, and in every lane the bank addresses, the slot
  control, the valid flags of the candidate stages and of the best result, and the result
  registers at the pins.
* Data registers are not reset. The coefficient, bound and measurement registers, the staging
  buffer and the lanes' broadcast, value and candidate registers keep whatever they held, and
  each is written before it is used again.
* SRAM contents are kept but treated as unknown, since the cleared valid masks make them unusable
  until they are written again. A background copy stops and restarts only at a later swap.
* The stream parser returns to IDLE and a packet in progress is lost. The interface, section
  Framing and drops, says how the words that follow are treated.
* A sample in progress is aborted without a command and without a status word.
* ``in_ready``, ``cmd_valid`` and ``status_valid`` are low while ``rst_n`` is low and stay low
  until the release has passed the synchronizer. The cycle-exact rule for ``in_ready`` is in the
  interface, section Back-pressure.

No port accepts a transfer while the logic behind it is in reset. The stream input is the only
port with a handshake, and the lanes are reset by the same synchronized reset as the top units
that drive them.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan replaces every flip-flop by its muxed scan twin (``sdfrtp`` for the flops with
asynchronous reset, ``sdfxtp`` and ``sedfxtp`` for those without) and stitches them into ten
chains. Chains 2k and 2k + 1 run through lane k on its ``scan_in`` and ``scan_out`` pins, and
chains 8 and 9 through the top's own logic. Every chain has its own top-level port at the west
end. Shift runs at 20 MHz in mode ``shift``. Scan is inserted and stitched by the flow, so the
RTL declares the ports and ties the scan outputs low.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the wrapper ``mpdtc_clock_gate``. Up to
release 1.1 a lane had three: one for its datapath, extrapolation and selection, open from the
clear word to the result, one for its broadcast value registers (enabled by ``bcast_valid``) and
one for the prefetch register (enabled by a returning read). At the top they gated the predictor
outside its schedule and each of the 16 words of the staging buffer, which then needs no load
multiplexers. Release 1.2 adds 18 gates in each lane, 29 at the top and one in front of each SRAM
(section Power plan). Their test enable is driven by ``scan_en``, so every gated flop shifts.
``test_mode`` only bypasses the reset synchronizer.

In a lane ``scan_en`` reaches 2,598 flop and gate pins. The flow builds its tree by location: the
loads are split into 128 clusters of at most 24 by halving the larger side of their box, each
cluster gets a ``buf_4`` at its centre, groups of eight of those hang on a ``buf_8``, and the
boundary buffer drives the 16 groups. Left to electrical repair, the enable had come out as 24
nets of 70 to 133 loads, each spread over about 200 x 200 um and overlapping five or six others,
and their wires crossed the knot of cells that the lane's detailed routing never cleared (run
lane-route-5).

Power plan
~~~~~~~~~~

Release 1.1 spent 33.5 mW in a lane running samples back to back (lane bench run ``dealt``) and
94.3 mW in the whole engine in the top bench's run ``workload``, both at tt on the routed
databases of lane-route-14 and top-route-14 (Phalaborwa-MPDTC integration notes, section Power).
Release 1.2 must bring these to 28.5 mW and 80.0 mW without moving a port's behaviour by a cycle.
The lane's figure breaks down as follows, by group and, within the registers, by the groups that an
instance-level report of the same database and activity gives:

==============================================  ======  =======  ==========================
group                                           flops   mW       clocked in
==============================================  ======  =======  ==========================
clock network (378 ``clkbuf_16``, 3 gates)              7.169    every cycle
multiplier pipelines                            668     4.26     every active cycle
divider sets                                    315     1.35     every active cycle
value registers                                 324     1.37     every active cycle
extrapolation distances                         282     1.19     every active cycle
violations and the divider sets' candidates     242     0.94     every active cycle
selection, candidate and best                   125     0.49     every active cycle
candidate stages                                49      0.20     every active cycle
result word at the pins                         35      0.13     every cycle
broadcast values                                486     0.32     broadcast cycles
prefetch register                               26      0.01     returning reads
control and counters                            about   0.2      every cycle or
                                                50               every active cycle
combinational                                           8.333
candidate bank (6 mW allowance and clock pin)           7.534    every cycle
==============================================  ======  =======  ==========================

The rows are rounded and name-matched, so they add up to the register group only within about
0.2 mW. A register of the lane that is clocked costs about 4.2 uW at tt whether or not it loads,
and one behind a closed gate about a tenth of that, so the clock is what we attack. In run
``dealt`` the lane is active 96% and running 89% of the time, and most groups above load once in
a slot of 12 cycles.

Lane gates
^^^^^^^^^^

Every new gate is an ``mpdtc_clock_gate`` on the lane's free-running clock, with ``scan_en`` as its
test enable. Where its registers used to sit behind the datapath gate, its enable includes
``active``, so that a register loads in exactly the cycles in which it loaded before. The datapath
gate stays for the multipliers and the control registers.

==========================  =================================  ========================================
gate                        registers                          enable
==========================  =================================  ========================================
``u_stage_gate``            candidate stages                   ``active`` and ``boundary``
``g_value_gate[p]``         value registers loaded in phase p  ``active`` and ``phase == p``
(one a load phase)
``u_distance_gate``         distances to the bounds, slopes    ``active`` and (``setup``, or not
                                                               ``running``, or the phase before the
                                                               divider load)
``u_load_gate``             step violations, divider sets'     ``active`` and the divider load
                            candidate fields
``u_q0_gate``               violations at q0                   ``active`` and ``setup_done``
``u_feasible_gate``         feasibility and worst violation    ``active`` and the feasibility load
``g_divider_gate[s]`` (2)   divider set s                      ``active`` and (set s loads, or one of
                                                               its dividers has steps left)
``u_candidate_gate``        selection's candidate stage        ``active`` and ``result_valid``
``u_best_gate``             best result                        ``active`` and ``replace``
``u_result_gate``           result word at the pins            ``finish``
``u_bank/u_clock_gate``     the bank's SRAM clock pin          the bank's enable (write or read)
==========================  =================================  ========================================

For every gate but one the enable is the registers' old load condition, written into the RTL as
``if`` before, so the registers take the same values in the same cycles. Registers that share a
gate but load under narrower conditions (a divider's divisor, a divider set's candidate fields,
which one set of two is written) keep their own condition inside the gate.

The distances are the exception, since they loaded in every active cycle. They are read only in a
divider load and in the cycle after ``setup``. While the slots run, the cycle before a divider
load has the phase before the load's phase, and a start word moves the phase to the slot's last,
where no divider load falls. Outside the running slots the enable is ``active``, as before. A
skipped load is therefore always followed by a cycle with no read and the lane still active, so at
every read the distances hold what they held before. The phases follow from the schedule:

===========  =====  =====================  ====================  ==============================
multipliers  slot   divider load phase     distances load in     value registers load in
===========  =====  =====================  ====================  ==============================
4            12     8                      7                     0, 1, 2, 5, 7, 10, 11
5            10     8                      7                     0, 1, 2, 3, 4, 5, 6, 7, 9
6            8      3                      2                     0, 1, 2, 3, 4, 5, 7
===========  =====  =====================  ====================  ==============================

The multiplier pipelines keep the datapath gate. Their multipliers issue in 11, 8, 10 and 10 of the
12 phases, so a gate on each of the three stages would save at most 0.7 mW in run ``dealt`` for 12
more gated branches.

SRAM gates
^^^^^^^^^^

Each ``mpdtc_sram`` holds a gate that passes the macro's clock only in a cycle in which the macro is
selected, because the macro's view charges 1.534 mW at tt to its clock pin in every cycle. The
macro registers its inputs on the rising edge and ignores the cycle when ``csb0`` is high, and its
read data is driven after the falling edge of the selected cycle, which the gate passes with the
rising edge, since the gate's latch holds the enable while the clock is high. The model also sets
``dout0`` unknown one nanosecond after every rising edge. With the gate the old read data stays
instead, but no register uses ``dout0`` in those cycles: a lane's prefetch register is clocked
only by a returning read, and the top's table registers, which stay on the free clock, are used
only under the read's own tag. The flow hangs the gate's clock pin on the register leaf nearest to
the macro, where the macro's pin used to hang, so the macro is clocked one gate delay (0.32 to
0.41 ns at ss) later than before. That delay comes off the read path (about 5.0 ns from the falling
edge, section Memories) and adds to the hold needed at the macro's inputs. In a lane those come
from the candidate pins with 0.08 ns of hold slack at ff in release 1.1, so the flow's hold repair
must add delay there, out of more than 4 ns of setup slack. The macro's pin then sits 0.3 to
0.5 ns after the register mean, against the 0.5 ns of section Floorplan and clock figures.

Reset, scan and timing
^^^^^^^^^^^^^^^^^^^^^^

No gate has a reset. During reset every enable is low (``active``, ``running``, ``finish``,
``setup_done``, ``candidate_valid`` and the dividers' step counts are reset, and the bank's
addresses are equal so that it does not read), so the gates are closed, and the registers with an
asynchronous reset behind them (the result word) are reset without a clock. The bank's gate opens
for a write if ``cand_valid`` is high, as the bank was clocked before. In ``shift`` mode
``scan_en`` opens every gate, so every gated flop shifts and the macros are clocked as before. In
capture the gates follow their enables from the shifted-in state.

Every functional enable is timed in mode ``func`` as a setup and hold check at the gate's clock
pin. ``scan_en`` itself is held by case analysis in both modes (0 in ``func``, 1 in ``shift``),
so its arrival at the gates is not timed, as at the 20 gates of release 1.1. It changes only
between modes, with the clock stopped, which the test program must keep. The gates sit where the
datapath gate sits, at the root of their branches, so their clock arrives about one tree depth
before the registers'. The tightest enables are the selection's (``result_valid`` and
``replace``, from the candidate and best registers through the comparison). The bank's enable
depends on the ``cand_valid`` pin as well as on the bank's own state, within the candidate group's
budget. The clock tree builder balances the gated branches against each other, and the flow's
floorplan and clock figures hold every register within 0.3 ns of the mean at each level.

Tree buffers
^^^^^^^^^^^^

The tree builder puts a ``clkbuf_16`` at every node, and 144 of the lane's leaf buffers drive five
to nine flops. A ``clkbuf_16`` takes about 0.18 pJ a cycle and 7.4 fF of input, a ``clkbuf_4``
0.05 pJ and 2.1 fF. On release 1.1's placed lane, leaves of ``clkbuf_8`` and a pass that takes each
tree buffer down to the smallest size that keeps its net's slew and the register arrival window
brought the lane's clock network from 7.10 to 4.67 mW (placement estimate), and the top's from 5.04
to 4.01 mW. Smaller leaves than that broke the 0.15 ns clock slew limit at tt. Release 1.2 keeps
the tree as it was, because both targets are met without it and the pass leaves 0.02 ns of that
slew limit before routing. It stays the next step.

Top level
^^^^^^^^^

The top's own registers that load once per sample, packet or configuration sit behind clock gates,
and so do the two coefficient tables. Every gate is an ``mpdtc_clock_gate`` (one
``sky130_fd_sc_hd__sdlclkp_1``) on the free-running clock, with its test enable on ``scan_en``.
Each enable is the old load condition of the registers behind it, so every register takes the same
values in the same cycles as before and every port behaves cycle for cycle as before. Where one gate
covers registers with different load conditions, each register keeps its own ``if``. The top has 46
gates, against 17 in release 1.1, and 1,996 of its 2,492 flops are gated, against 1,246. The flop
count does not change.

.. list-table:: Clock gates added at the top
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
   * - ``u_coef.g_band_word[0..5].u_clock_gate``
     - band coefficients, one 32-bit table word each (16 bits for word 5)
     - 176
     - ``band_load & (tag2_address[2:0] == w)``
   * - ``u_coef.u_commit_gate``
     - ``active_is_b``, ``active_bands``, ``active_bounds_valid``, ``half_torque``, ``half_flux``,
       ``half_neutral``, ``extrap_ceiling``
     - 98
     - ``boundary & commit_armed``
   * - ``u_coef.u_band_mask_gate``
     - ``shadow_bands``
     - 32
     - a staged write of word 7 of a band by a packet that also wrote its word 0
   * - ``u_coef.u_torque_gate``, ``u_flux_gate``, ``u_neutral_gate``
     - ``shadow_half_torque``, ``shadow_half_flux``, ``shadow_half_neutral`` with ``shadow_ceiling``
     - 64
     - a staged write of bound word 0x100, 0x101 or 0x102
   * - ``u_stream.g_measurement[0..10].u_clock_gate``
     - ``psa``, ``psb``, ``pra``, ``prb``, ``ia``, ``ib``, ``ic``, ``vn``, ``vdc``, ``tref``, ``fref``
     - 198
     - ``measure_write`` and the register's payload index
   * - ``u_reduce.g_lane[0..3].u_clock_gate``
     - the lane's held result
     - 140
     - the lane's ``res_valid``
   * - ``u_output.u_status_gate``
     - ``status_data``, ``parity``, and with their own ``if`` ``cmd_data``, ``last_command`` and
       ``command_sent_before``
     - 42
     - ``status_now``
   * - ``u_coef.u_table_a.u_clock_gate``, ``u_table_b.u_clock_gate``
     - the coefficient table's clock pin
     - none
     - the macro's registered select (``table_a_enable``, ``table_b_enable``)

Each enable is exact because it is the condition that the register's ``if`` tested before. A
command is only sent with a status word, so the command registers load in a subset of the status
word's cycles and keep their ``if`` behind its gate. ``last_command`` is the same register as the low
bits of ``cmd_data`` after synthesis, which is why the status gate covers 42 flops.

Every enable comes from a register that ``rst_sync_n`` clears, or from a lane's ``res_valid``, which
the same reset clears inside the lane. While ``rst_n`` is low every new gate is therefore closed, the
registers without a reset keep their contents as they did before, and the registers with an
asynchronous reset (``active_*``, ``shadow_bands``, ``status_data``, ``cmd_data``, ``parity``,
``command_sent_before``) clear without a clock edge. During scan shift ``scan_en`` holds every gate
open, so each gated flop shifts on every clock edge as an ungated one does. In the capture cycle each
gate follows its functional enable, which comes from scan flops.

We stopped at groups of 16 flops. Registers that load in every cycle keep the free clock, because
their old load condition gives no enable: ``u_reduce.pair_west`` and ``pair_east`` (70),
the winner (27), ``table_a_read_q`` and ``table_b_read_q`` (64), the table write data (32),
``u_stream.data_q`` (28), ``cand_data`` (26) and ``bcast_data`` (28). Rarely loaded groups under
16 flops also stay free, among them ``band`` (5), ``state0`` (6) and the header fields
``applied_state``, ``config_start`` and ``config_count`` (20 together, but loaded from the
``in_valid`` input path, which would lose the gate's clock advance for about 0.05 mW).

The SRAM gates sit inside ``mpdtc_sram``. The macro's Liberty view charges 1.534 mW to its clock pin
at 80 MHz whether it is selected or not, and a table is selected in about 1.3% of the workload's
cycles (586 and 610 of 45,718, most of them the copy after a commit). The macro registers its request
at the rising edge and delivers read data 3 ns after the falling edge, and the gate passes both edges
of exactly the cycles in which the request is on its pins. In those cycles the macro sees the same
edges as before, so the word that ``table_a_read_q`` or ``table_b_read_q`` captures at the next
rising edge is the same. Between selected cycles the read data no longer goes unknown after each
rising edge but holds the last word, which no logic uses, because the read word is only taken under
``tag2_valid`` from the table that was read. In the flow each gate's clock pin hangs on the register
leaf nearest to it, where the macro's own pin hung before, and the macro's pin stays on the gate's
output. The macro's clock therefore arrives one gate delay after that leaf (0.32 to 0.41 ns at ss
after the tree). Its address, data and select inputs gain that much setup margin and lose as much
hold margin, and its read data, launched by the falling edge, has that much less of the half cycle
to reach its capture register.

The top's delay chain (four ``clkdlybuf4s15_1`` in release 1.1) draws 0.023 mW. It stays, and its
length still follows the lanes' insertion delay from their views, less the amount by which flat
timing finds the lanes' trees faster at the edge that the top delivers (0.244 ns at ss, 0.071 ns at
ff), measured on the gated lane of run lane-route-18. With that lane it left one buffer (run
top-route-19; two, as the views alone chose it, put the lanes' registers 0.303 to 0.417 ns before
the top's mean at ss in run top-route-18). With the lane of run lane-route-19, whose scan chains
run in band order and whose tree was built again, it leaves two, and the lanes' registers lie
0.102 to 0.181 ns after the top's mean at ss (run top-route-21).

Expected saving
^^^^^^^^^^^^^^^

Estimated from the figures above and each gate's duty in the run. In run ``workload`` the lanes'
gated logic runs about a third of the time (their register group is 3.97 mW a lane there, against
10.4 mW in run ``dealt``), so a lane saves less there:

================  ===================  ==============================================
group             lane, run ``dealt``  engine, run ``workload``
================  ===================  ==============================================
registers         about 4.1 mW         about 4 x 1.4 mW in the lanes, 2.2 mW at the top
clock network     about 2 mW           about 4 x 0.7 mW in the lanes, 1 mW at the top
SRAM clock pins   about 1.3 mW         about 4 x 1.4 mW and 2 x 1.5 mW
combinational     about 0.5 mW         about 4 x 0.2 mW
total             about 8 mW           about 20 mW
================  ===================  ==============================================

That leaves about 25.5 mW for the lane and about 74 mW for the engine. The SRAM rows are what the
typical-only view stops charging (it charges 9.6 pJ for every clock edge, selected or not), so they
are estimates, and the engine's target depends on them: without the SRAM gates the engine would
stay near 83 mW.

The specification's 6 mW for each SRAM is a fixed allowance and stays in every total.

Floorplan and power grid
------------------------

The die is a 4:1 strip between the measurement front end to the north and the gate-drive timer
to the south. From west to east it holds lane 0, a channel, lane 1, the top's middle column,
lane 2, a channel and lane 3. The channels are plain and at most 40 um wide. Lanes 0 and 1 are
placed R0 and lanes 2 and 3 MY, so every lane's pin edge, which carries all of its pins including
the clock, faces the middle. Lanes 1 and 2 abut the middle column. The buses of lanes 0 and 3
rise to met5 in their channel and cross lanes 1 and 2 on met5, which the lanes leave free except
for supply straps over each bank, between the top's own met5 straps (see below). The stream input and status output are on the
north edge, the command on the south edge, and clock, reset and scan at the west end.

In the middle column the two coefficient tables sit side by side along the south edge with their
port-0 pins facing north and towards each other (``u_table_a`` R180 on the west, ``u_table_b``
MX on the east). A 60 um gap between them carries the command path, and about 40 um separates
each from the neighbouring lane. The stream interface and configuration logic lie under the north
pins, the predictor, enumerator and broadcast unit in the centre, and the reduction just north of
the gap between the tables, with the command register at the south pins. Inside a lane the bank
sits in the south-west corner, flush with the outer and south core edges, turned (R180) so that
its long port-0 edge (70 of its 79 port-0 pins) faces north into the lane and the other nine face
east. The read register row runs along that edge. The datapath fills the rectangle north of the
bank, the full width of the lane. The pocket between the bank and the pin edge (about 264 x
398 um) has no rows and stays empty: cells there would reach the datapath only through its mouth.
Two earlier placements of the bank, centred on the outer edge and in the north-west corner turned
to face east, left the datapath such a neck, through which its north-south wires passed, and
met2 overflowed there. With the pocket open to cells, the overflow moved to the pocket's mouth
(runs/lane-routing-1.rst, runs/lane-routing-2.rst). The utilization of 50% still counts the
whole core, the pocket included. The pocket holds about 105,000 um2, a seventh of the lane's core,
so the datapath's rectangle runs at about 58%. Rows in the pocket with a soft blockage at low
density could hold the boundary buffers of the two dozen result and scan pins that stand beside
it, whose pin nets now cross the pocket to buffers north of it. The routing of the closure runs
showed no violation there, and the result outputs have 7.5 ns of budget, so the pocket stays
empty. The lane's 104
pins are on met3, at least 6.8 um apart, from north to south in five groups that follow each other
without a gap (broadcast, candidate, clock and reset, result, scan), from the core's north edge
down to 247 um above the lane's south edge. The southern two dozen stand beside the empty pocket.
Each pin centre lies on a met5 track of the top, so the buses of lanes 0 and 3 cross lanes 1 and 2
with a free track between any two of them. At a 3.4 um pitch the pins took every met5 track over
the 418 um that they held, and the top's detailed routing left 4,073 violations where the crossing
nets had to spread north and south in the channels (runs/top-routing-2.rst). No pin takes a track
that the top's met5 supply pairs cover: a met5 wire of minimum width on it would come within the
minimum spacing of a pair. The floorplan computes the pair rows from the top's grid settings, so
5 of every 32 tracks are skipped. With pins under the pairs, 2 of every 16 crossing nets had to
change tracks over lanes 1 and 2, where met4 is closed, and the top's detailed routing left 95
violations there (runs/top-routing-3.rst). The lane keeps its
met3 strip along the pin edge, 1.2 um deep, closed to its own wires except in a window 1.2 um
tall round each pin, so that the top may reach the pins through that strip.

Every lane input drives a single buf_16 and every output comes from one; the flow leaves these
boundary buffers and the pin nets as placed, so the top sees the same pin loads, drives and
antenna areas from the lane's placement to its routing. Each input also has a diode beside its
pin. The kit judges met5 by side area, and one diode raises the allowed ratio only from 400 to
2,774; an input reached over 850 um of met5 has about 2,100 um2 of side area, which the buf_16's
1.485 um2 of gate carries (ratio about 1,400), where the gates of 0.13 to 0.3 um2 behind the pins
of the first pass could not (runs/top-routing-2.rst).

The lane's abstract closes nwell, pwell and li1 to met3 over the whole outline, met3 short of the
pin strip, whose closed parts between the windows it copies from the floorplan, and it writes the
bank's met5 straps exactly. It leaves met4 out: the global router closes met5 above a macro's
met4 obstruction, where the buses of lanes 0 and 3 must cross (runs/top-routing-3.rst), and the
top closes met1 to met4 over every lane with obstructions of its own. None of these shapes changes after the floorplan, so the abstract
written from the clock-tree database, on which the top is drawn, has the same shapes as the one
written from the routed lane. It also gives every signal pin the gate and diffusion area of the
cell pins on its net, since the abstract writer leaves antenna areas out.

The statement of work, section Targets, sets the lanes' layers at met1 to met4 and the top's at
met1 to met5. The lanes miss it for their supply: signals and clock stay on met1 to met4, but
each lane's supply reaches its bank's ring on met5 (below), so the lane meets its layer target
for signals and clock only. A lane has met1 rails, met3 and met4 straps and its supply pins on
met4. The top ties the lanes' met4 pins with horizontal met5 straps, spaced to leave the tracks
of the buses that cross lanes 1 and 2, and has its own met4/met5 grid in the middle column.

The lane's grid differs from the plan in one point. The plan had the lane reach its bank's
met3/met4 ring without met5, but the macro's abstract seals its met3 and met4 behind obstructions
0.62 um inside every edge, so the ring can only be reached from above. In the turned bank the
ring's met4 sides run north-south. Horizontal met5 straps of both nets cross the bank and both
sides of its ring, with vias to the sides of their own net, and continue east over the keep-out to
the lane's first two met4 straps of that net (``flow/lane/pdn.tcl``). They lie midway between the
places of the top's met5 pairs, 0.2 to 10.2 um above the lane's south die edge and every 54.4 um
from there: VPWR at 27.4 um and VGND at 34.2 um in each gap, 3.2 um wide. The top uses every
second of those places (a pair every 108.8 um), which leaves the buses that cross lanes 1 and 2
28 of every 32 met5 tracks. The top's pairs pass over the bank clear of them, and the top's power script stops when a lane's met5 shape comes within the met5
spacing of a top strap. Over the bank the top's buses lose the tracks under the bank's straps. The
lanes' pins reach down to 247 um, so the result and scan pins south of 364 um stand at the height
of the bank's three northern strap pairs. A bus that crosses there changes tracks in the channel,
where met5 carries no lane shape, and runs over the neighbouring lane on a free track.

Sizes and budgets
-----------------

Latency
~~~~~~~

The latency runs from the cycle in which the measurement header is accepted (cycle 0) to the
cycle in which ``cmd_valid`` is high, with the packet sent without gaps. The worst sample has 343
candidates, which gives 86 in each of lanes 0 to 2. The engine is dimensioned for the 600
candidates of the statement of work (150 per lane), which fit the 256-word banks. Each row counts
the cycles from the end of the row above, and S and H are those of the lane schedule.

.. list-table::
   :header-rows: 1
   :widths: 50 14 9 9 9

   * - step
     - cycles
     - M=4
     - M=5
     - M=6
   * - header to the last of the 12 payload words
     - 12
     - 12
     - 12
     - 12
   * - mask check and band read, to the coefficients loaded
     - 11
     - 11
     - 11
     - 11
   * - prediction
     - 26
     - 26
     - 26
     - 26
   * - broadcast of words 9 to 26 and the start word
     - 20
     - 20
     - 20
     - 20
   * - lane, start word to ``res_valid``, 86 candidates
     - 85 S + H + 3
     - 1,057
     - 885
     - 716
   * - reduction to ``cmd_valid``
     - 4 (bound 5)
     - 4
     - 4
     - 4
   * - total, against the bound of 1,950
     - 76 + 85 S + H
     - 1,130
     - 958
     - 789
   * - dimensioned case, 150 candidates per lane
     - 76 + 149 S + H
     - 1,898
     - 1,598
     - 1,301

The mask check takes two cycles (the registered end of the packet and the check itself), the six
reads of the band six more, and the read pipeline (request register, macro, capture register)
three. The predictor's schedule starts in the cycle after the coefficients are loaded. The clear
word and broadcast words 0 to 8 go out while the predictor runs, so only words 9 to 26 and the
start word follow it. At four multipliers even the dimensioned case meets the bound with 52
cycles to spare.

The testbench measures the latency at the ports as ``sample_latency_cycles``, the worst over the
samples of its runs, against 1,950. In its run ``workload``, at four multipliers, it measured
1,130 cycles for a 343-candidate sample and 482 for a 125-candidate sample, as the table gives
(32 candidates in lane 0 and 76 + 31 S + H cycles).

Candidate interval
~~~~~~~~~~~~~~~~~~

The lane results are internal, so the testbench derives the candidate interval from two latencies
at the ports::

    candidate_interval_cycles = (latency of a 343-candidate sample
                                 - latency of a 125-candidate sample) / (86 - 32)

rounded up, with both samples sent without gaps. Everything but the lane evaluation is the same
for both samples, and the busiest lane has 86 and 32 candidates, so the figure equals the slot S
(12, 10 or 8) against the bound of 12.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's inputs are constrained to arrive 5.0 ns after the clock at its pins, and its outputs
to leave within 5.0 ns, which is an output delay of 7.5 ns, driving 0.2 pF. The result path has
no pipeline stage for the wire, so the lane's result register sits at its pins and the top's
result register sits in the middle column. For lane 0 (and lane 3 by symmetry) the wire runs
about 530 um inside the middle column and about 810 um on met5 over the channel and lane 1, with
no buffer over the lane. All figures are at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item (ns)
     - result
     - broadcast
   * - time from the launching clock edge
     - 12.5
     - 5.0
   * - lane's output leaves at
     - -5.0
     -
   * - clock-to-Q of the top's register (``sdfrtp``)
     -
     - -0.8
   * - setup uncertainty
     - -0.375
     -
   * - setup of the top's register
     - -0.3
     -
   * - 5% OCV on about 10 ns (result) or 5 ns (broadcast) of clock and data path
     - -0.5
     - -0.25
   * - left for the wire
     - about 6
     - about 4

The lane's own share of a broadcast path (7.5 ns from its pins to its first register) carries the
path's uncertainty and setup, so they are not counted again on the top's side.

The wire needs about 1.5 ns. A ``buf_8`` drives the 530 um in the middle column (0.08 pF on met4
with the next input) in about 0.4 ns, and a second ``buf_8`` drives the 810 um of met5 (0.125 pF
at 0.154 fF/um, about 0.15 pF with vias and the pin) in about 0.5 ns. The wire's own RC stays
below 5 ps (0.157 ohm/um on met4, 0.018 ohm/um on met5). With slews this comes to about 1.0 ns,
and 1.5 ns is allowed. The margin is about 4.5 ns on a result wire and about 2.5 ns on a
broadcast or candidate wire. The 0.2 pF output load covers the met5 run, its vias and the first
buffer in the middle column.

Outline
~~~~~~~

The first cut is derived from the cell estimates below, with an assumed average cell area after
scan and repair of 12.5 um2 in a lane and 11 um2 at the top, and 190,700 um2 per SRAM. At RTL
freeze it is replaced by the areas measured after the first synthesis and these utilization
targets.

=================  ==========================================  ===========================
item               derivation                                  first cut
=================  ==========================================  ===========================
lane core          (16,000 x 12.5 + 190,700) / 0.50            0.781 mm2, 756 x 1,033.6 um
top's own area     (12,000 x 11 + 2 x 190,700) / 0.45          1.141 mm2, 1,104 um wide
core               4 x 756 + 2 x 40 + 1,104                    4,208 x 1,033.6 um
die                core with a 15 um margin                    4,238 x 1,063.6 um (3.98:1)
=================  ==========================================  ===========================

The core height is where the die closes at 4:1. With the areas above,
``4 (h + 30) = (4 x 781,400 + 1,140,900) / h + 110`` gives h = 1,031.5 um, rounded up to 380
rows of 2.72 um. The middle column holds the two tables and the gap
(2 x 479.78 + 60 = 1,019.6 um) with 42 um on each side. A lane's bank, turned, takes
397.5 x 479.8 um of the 756 x 1,033.6 um core.

Utilization is measured by the project's own script on the final database: cells and macros
over the core for a lane (target 50%), and for the top its own cells and SRAMs over the core less
the four lane outlines and the two plain channels (target 45%).

Floorplan and clock figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make floorplan-figures`` holds the routed databases to these figures. Each tolerance says how
far a measured figure may stand from its target before the plan has to be recomputed.

=======================================  ===========================  ============================
figure                                   target and tolerance         reason
=======================================  ===========================  ============================
utilization, lane                        50%, within 5 points         The outline was fixed at RTL
                                                                      freeze with 10% for scan,
                                                                      taps and repair. Beyond 5
                                                                      more points the outline
                                                                      no longer follows the target.
utilization, top's middle column         45%, within 5 points         as for the lane
die aspect                               4:1, within 5% (0.2)         The core height is a whole
                                                                      number of rows and the width
                                                                      a whole number of sites,
                                                                      with fixed margins.
channels between lanes                   at most 40 um, no cells      statement of work
lane clock registers                     within 0.3 ns of the mean    The port budgets count from
                                                                      the mean register arrival,
                                                                      so a register's offset
                                                                      moves its port paths. 0.3 ns
                                                                      stays below the 0.375 ns
                                                                      setup uncertainty.
top clock registers                      within 0.3 ns of the mean    as for the lane
lane registers against the top's         within 0.3 ns of the top's   The lanes' registers meet the
                                         register mean, each lane     top's in single-cycle paths.
                                         and corner, timed flat       They are timed behind the
                                                                      top's real clock wire.
SRAM clock pins                          within 0.5 ns of the mean    The pins hang on the register
                                                                      tree. The figure catches a
                                                                      pin left on a tree of its
                                                                      own, and sign-off times the
                                                                      SRAM paths with the real
                                                                      arrival.
=======================================  ===========================  ============================

The lanes' registers are timed flat, with the netlists and extracted parasitics of both levels,
by flat timing's lane clock measure, which ``make floorplan-figures`` runs as well. In runs
lane-route-14 and top-route-14 each lane's register mean lies 0.069 to 0.183 ns before the top's
at ss, 0.008 to 0.071 ns at tt and 0.014 to 0.051 ns at ff. Release 1.0 measured this figure as the
pin arrival plus the view's insertion behind an ideal edge, which gave 0.199 ns, while flat timing
put the lanes 0.40 ns after the top's registers at ss (Phalaborwa-MPDTC integration notes, section
Clock).

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% limit of the statement of work is divided: 1.0% inside
a lane, from its met4 supply pins to its cells and SRAM, and 2.0% in the top's grid, from its
supply pins to the lanes' pins and its own cells. At the 1.80 V of the typical corner these are
18 mV and 36 mV of the 54 mV. Each SRAM counts 6 mW (3.3 mA at 1.80 V). The top takes the larger
share because its met5 straps carry the current of all four lanes along the strip.

Each level is judged with its supply fed where it really arrives. A lane has no supply layer above
met4 and is fed on met4 where the top's met5 pairs cross its met4 straps and drop vias onto them,
93 points on VPWR and 99 on VGND. The top is fed on met5 at both ends of each of its ten VPWR and
ten VGND straps, where a ring of the chip meets the strip at its west and east edges. The points
are generated from the routed databases (``make power-sources``) into the sign-off
configurations. Sign-off of the release 1.0 build gives 2.36 mV (0.131%) in the lane (run
lane-route-12) and 29.2 mV (1.622%) in the top (run top-route-10, with the current of the four
lanes, each at the 33.5 mW of its own run, 158.8 mW in all), so the worst sum over both levels is
about 1.75% of the 3%. Before the lanes' currents were counted in the top's drop, the top showed
11.0 mV (0.610%, run top-route-6). Fed along every strap instead, the two levels showed only 0.10%
and 0.08% (runs lane-route-5 and top-route-5).

Cell estimates
~~~~~~~~~~~~~~

=============================  ==========  ====================================
item                           cells       basis
=============================  ==========  ====================================
lane at four multipliers       16,000      statement of work, section Function
four lanes                     64,000
top's own logic                12,000      statement of work, section Function
total placed cells             76,000
=============================  ==========  ====================================

The sign-off limits allow twice each estimate (32,000 for a lane and 24,000 for the top).

As built, the top's own logic is about half again its estimate: it synthesizes to 18,581 cells
against 12,000, and the lane to 15,743 at four multipliers. The corrected planned size is 15,700
cells a lane and 18,600 at the top, 81,600 synthesized in all. Sign-off of the release 1.0 build
(runs lane-route-12 and top-route-10) counts 15,146 logic cells and 19,254 placed cells in a lane,
and 17,852 logic cells and 21,142 placed cells at the top; placed cells count scan, clock, repair,
boundary and diode cells, and no fill, decap or tap. Over both levels that is 78,436 logic cells
(sign-off's all_levels_cells) and 98,158 placed cells (21,142 and four times 19,254). Neither level
was padded or cut to meet an estimate.

Synthesis maps the lane for delay at the slow corner. ABC's default script with a delay target
mapped the accumulators' adders as chains of ``maj3`` cells, which missed the period by 6.6 ns
after placement. The standard-cell mapper with buffering and sizing met timing but gave 26,141
small gates, whose pins crowded met2. The flow therefore runs structural choices with ABC's
delay-constrained mapper, then buffering and sizing (``flow/lib/abc_nf.script``). The lane then
synthesizes to 15,743 cells at four multipliers, 17,575 at five and 19,118 at six (run
lane-counts-2), and is built with ``MULTIPLIERS`` = 4, the value nearest the estimate. The top
uses the standard-cell mapper (``flow/lib/abc_delay.script``) and synthesizes to 18,042 cells
against its estimate of 12,000. Neither level is padded or cut to meet an estimate.

Measured figures
~~~~~~~~~~~~~~~~

Figures from synthesis, placement, routing and the testbench are recorded in runs/ with the name
of the run that made them, and are added here with that name as they are made. Until then the
figures above are the design's estimates.

Lane change: length ceiling
---------------------------

After sign-off the lane gets one functional change, made as an ECO on the frozen design. The
extrapolated length L is clamped at the ceiling carried in the configuration field
``extrap_ceiling``, because near-flat trajectories starved switching in hardware-in-the-loop
runs. The field's address and coding are defined in the Phalaborwa-MPDTC interface, section
Configuration map, and the frozen top already writes, commits and broadcasts it. Only the lane
changes. The changed lane is built as ``mpdtc_lane_eco`` and the top with four of them as
``mpdtc_eco``. The frozen design stays as the sections above describe it. How the change is
applied to the frozen RTL and database is given in the Phalaborwa-MPDTC lane change patch plan.

Clamp
~~~~~

With c the value of ``extrap_ceiling``, the changed lane uses the clamped length::

    Lc = L                     for c = 0
    Lc = min(L, max(c, 2))     for c = 1 to 1,023

in place of L everywhere after the length register. Since L lies between 2 and 1,023, a ceiling
of 1 or 2 sets every length to 2, and a ceiling of 1,023 changes nothing, like 0.

=======  =====  =====
c        L      Lc
=======  =====  =====
0        24     24
1 or 2   24     2
3        24     3
23       24     23
24, 25   24     24
500      1,023  500
1,023    1,023  1,023
=======  =====  =====

The clamp is combinational logic between the length register and the selection stage. It lies in
cycle E + 13 of the candidate (section Lane schedule), in which the selection registers the
candidate with its cross products, so no register stage is added and E, H, the slot and every
latency stay as they are. It is not placed ahead of the length register, because the register's
input is one of the lane's tightest paths: +0.574 ns at ss in the sign-off of run lane-route-5,
from the divider set's select through the three-way minimum (the lane's worst is +0.298 ns, in
the datapath's value copies). The path from the register's output through the cross products to
the selection's cost register has +2.97 ns in an STA session on the same database and parasitics.
Mapped as the rest of the lane is mapped, the clamp alone takes 3.1 to 3.5 ns at ss, so that
margin is not enough as it stands. The length registers sit at x about 153 um and the selection
at 680 to 730 um, so the ECO stage places the clamp beside the selection and repairs setup on
the new cells with the frozen cells locked.

The ceiling register holds the limit that the ceiling gives rather than the ceiling itself: 1,023
for a ceiling of 0, which no length exceeds, 2 for a ceiling of 1 or 2, and the ceiling itself
from 3 up. The clamp behind it then only compares L with the limit and selects, and the decode
lies on the broadcast input, which has over 5 ns to spare. With the decode behind the register,
the paths from the register through the clamp to the selection's cost missed by 1.155 ns at ss
(run lane-eco-7; design review, R36). The clamp's function is the same.

Lc is what the selection compares, what the lane result word carries in bits [29:20], what the
reduction compares, and what the status word reports in bits [20:11].

Cost, order and feasibility
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order of section Cost and order applies unchanged, with Lc in place of L: the cost is
t / Lc, equal costs go to the longer Lc, and equal lengths to the lower index. Feasibility, the
violations and W do not depend on the length, so the clamp never changes whether a candidate is
feasible, and an infeasible sample (outcome 1) gives the same command and status word as before.
The zero-transition candidate (u1 = u2 = u0, the only one with t = 0) costs 0 at any length, so
whenever it is feasible it still wins and only its reported length changes. The clamp can choose
a different winner only among candidates that switch.

A clamp makes lengths equal, so it makes ties. At a ceiling of 1 or 2 every feasible candidate has
Lc = 2, the feasible candidates with the fewest transitions tie, and the lowest index among them
wins, whichever lanes they sit in. The example of section Example shows the other cases. Candidate
A has t = 2 and L = 17, candidate B has t = 1 and L = 7:

=======  ======  ======  ===========  ===========  ====================================
c        Lc, A   Lc, B   A.t x Lc,B   B.t x Lc,A   winner
=======  ======  ======  ===========  ===========  ====================================
0        17      7       14           17           A
15       15      7       14           15           A
14       14      7       14           14           A, equal cost and the longer length
13       13      7       14           13           B
2        2       2       4            2            B
=======  ======  ======  ===========  ===========  ====================================

When a ceiling takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ceiling is part of bound word 0x102, so it follows the commit rule of section Coefficient
tables. A completed packet writes it to the shadow register, and an armed commit moves it to the
active register at the next sample boundary, also when that measurement packet is dropped. The
sample that starts at that boundary is the first to use it. For example, a packet that writes
0x102 with a ceiling of 12 after the status word of sample k leaves sample k as it was, and
sample k + 1 reports the commit in status bit 5 and a length of at most 12.

Each confirmed sample broadcasts the active ceiling in word 26, and the lane captures it before
the start word, so every candidate of a sample sees the same ceiling. The active ceiling changes
only at a boundary, no measurement header is accepted while a sample is in the lanes (interface,
section Back-pressure), and a lane receives the next clear word only after the status word, which
follows its own result. A ceiling therefore never changes while a candidate is in flight.

Ceiling after a reset
~~~~~~~~~~~~~~~~~~~~~

Neither the top's ceiling register nor the lane's capture register is reset. Both are data
registers, like the bound registers and the other broadcast values (section Reset). After a reset
the bounds are invalid, so no sample reaches the lanes until a packet has written all three bound
words, 0x102 included, and a boundary has committed them. Every sample that reaches a lane then
writes the capture register with its word 26 before its start word. A ceiling from before a reset
can therefore never clamp a later result, also when the reset aborted a sample in its lane
evaluation. A ceiling of 0 is in force only when a packet has written it.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The lane's ports keep their names, widths and places. ``bcast_data[27:18]`` is now read, and each
of these ten inputs drives a ``buf_16`` beside its pin diode, as the other lane inputs do (section
Floorplan and power grid). The frozen lane has nothing on them but the diodes, so its abstract
gives them no gate area, and the changed lane's abstract gives them that of the buffer.

================  ========================  ====  ===============  =====  ========================
item              instance                  bits  clock            reset  content
================  ========================  ====  ===============  =====  ========================
ceiling register  ``u_broadcast``           10    broadcast clock  none   limit decoded from
                  (``ceiling_limit``)                                     ``bcast_data[27:18]``
                                                                          of word 26
clamp             ``u_ceiling``             10                            Lc from L and the
                  (``mpdtc_lane_ceiling``)                                limit
================  ========================  ====  ===============  =====  ========================

The ceiling register is written in the cycle in which word 26 is on the bus, on the clock gated
by ``bcast_valid``. Its ten flops are scan flops, five in each of the lane's two chains, which
then hold 1,302 and 1,303 flops.

What does not change
~~~~~~~~~~~~~~~~~~~~

======================================  ============================================================
item                                    value
======================================  ============================================================
lane outline                            772.34 x 1,055.36 um die, 752.10 x 1,033.60 um core
lane pins                               104 on met3, same shapes, places and order
lane instances                          at least 95% of the frozen lane's instances keep their
                                        place and orientation
top level                               RTL, netlist and layout; only the lane's abstract, timing
                                        views and GDS are replaced
limits                                  those of ``mpdtc_lane`` and ``mpdtc``
latency, 343 candidates, M = 4          1,130 cycles (bound 1,950)
candidate interval                      12 cycles (bound 12)
last lane result to command port        4 cycles (bound 5)
interface                               every port, packet, word and field, with Lc in the L fields
======================================  ============================================================

The change adds about 75 cells to the lane (about 1,100 um2, 0.14 points of utilization): ten
input buffers, ten scan flops and about 55 gates for the clamp.

Verification
~~~~~~~~~~~~

The reference model gives the changed lane's results with its ECO switch, which applies the clamp
above. The case generator writes a second set of the twelve testbench runs with that switch, under
the same run names, and the bench of ``mpdtc_eco`` reads that set. The lane's case generator does
the same for the bench of ``mpdtc_lane_eco``, with a tenth run (``ceiling``) of the clamp alone.
Runs whose stimulus does not depend on the ceiling send the same words as their frozen twins, and
their expected outputs change only where a ceiling clamps. The ECO's own cases are these:

.. list-table::
   :header-rows: 1
   :widths: 55 12 33

   * - case
     - run
     - shows
   * - ceilings 0 and 1,023, with winners of natural length 24 and 1,023
     - ceiling
     - no clamp
   * - ceilings 1, 2 and 3
     - ceiling
     - lengths of 2 and 3, where the fewest transitions win and ties across lanes go to the
       lower index
   * - ceilings one below, equal to and one above the winner's natural length
     - ceiling
     - the winner clamped by one step, and no change at or above it
   * - a ceiling that changes the winner, one whose cost tie goes to the longer Lc and one whose
       tie goes to the lower index
     - ceiling
     - the order with Lc
   * - a ceiling written between samples: at 0x102 alone, with all three bound words, by two
       packets before one boundary, a packet to 0x100 and 0x101 only, and a commit applied at a
       dropped measurement header
     - ceiling
     - in force from the next boundary and not before
   * - reset after a clamped sample and during a lane evaluation, then bounds with another
       ceiling
     - ceiling
     - no ceiling survives a reset
   * - sustained workload at the 2,000-cycle cadence with ceilings that clamp part of the samples
     - workload
     - clamps in closed loop, with latency and interval unchanged
   * - random ceilings with random coefficients and full-scale measurements
     - datapath
     - clamped lengths in some samples

Each case is checked by the generator against the frozen model as well, so that it cannot pass
without the clamp. Run once with the designs swapped, the ECO's bench must fail on the frozen RTL
in runs ceiling, workload and datapath, and the frozen bench, which expects no clamp, must fail on
the changed lane in runs ceiling and datapath.

Each ECO configuration has the limits of its frozen level, a ``[frozen]`` table against the frozen
final database, and equivalence against the changed RTL synthesized anew. The project's own checks
run on the changed design too: scan shift through the new chains, the four-state reset
simulation, the result-to-command bound, flat timing across both levels, the floorplan figures,
and the share of frozen lane instances kept in place.
