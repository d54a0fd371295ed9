Phalaborwa-MPDTC interface
==========================

The engine sees the outside world through one 32-bit valid/ready stream on the north edge, which
carries measurement and configuration packets, a status output beside it, and the 8-bit switch
command on the south edge. Inside, the top feeds each lane over a broadcast bus and a candidate
bus and takes back one result word per sample. Everything runs on ``clk``, every output of both
levels is registered, and a word transfers on the rising edge that ends its cycle. The arithmetic
behind the values is in the Phalaborwa-MPDTC specification.

Top-level ports
---------------

Budgets in mode ``func`` are against the mean clock arrival at the port registers, with a
``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF on each output. In mode ``shift`` the
scan ports have 10.0 ns each way.

================  ====  =====  =====  ================================================  ==============
port              dir   width  edge   function                                          budget
================  ====  =====  =====  ================================================  ==============
``clk``           in    1      west   clock, 80 MHz (``func``), 20 MHz (``shift``)
``rst_n``         in    1      west   reset, active low, asserted asynchronously
``in_valid``      in    1      north  a word is presented                               input 5.0 ns
``in_first``      in    1      north  the word is the header of a packet                input 5.0 ns
``in_last``       in    1      north  the word is the last of a packet                  input 5.0 ns
``in_data``       in    32     north  stream word                                       input 5.0 ns
``in_ready``      out   1      north  the engine accepts a word                         output 5.0 ns
``status_valid``  out   1      north  one-cycle pulse, no back-pressure                 output 5.0 ns
``status_data``   out   32     north  status word                                       output 5.0 ns
``cmd_valid``     out   1      south  one-cycle pulse, no back-pressure                 output 5.6 ns
``cmd_data``      out   8      south  command word                                      output 5.6 ns
``scan_en``       in    1      west   scan shift enable, test enable of clock gates
``test_mode``     in    1      west   bypasses the reset synchronizer
``scan_in``       in    10     west   chains 2k and 2k + 1 in lane k, 8 and 9 top
``scan_out``      out   10     west   chain outputs
================  ====  =====  =====  ================================================  ==============

Stream
------

A word transfers in every cycle in which ``in_valid`` and ``in_ready`` are both high.
``in_ready`` comes from a register and never depends on ``in_valid`` in the same cycle.
``in_first`` marks the header of a packet and ``in_last`` its last word. Both may be set on one
word, which makes a one-word packet, and that is always dropped because every valid packet has a
payload. Words may be presented with any gaps.

Header word
~~~~~~~~~~~

=========  ==================================================================================
bits       field
=========  ==================================================================================
[31:28]    type: ``4'h1`` measurement, ``4'h2`` configuration, any other value unknown
[24:16]    configuration start address (configuration only)
[12:8]     payload word count: 12 for a measurement, 1 to 16 for a configuration
[5:0]      applied switch state (measurement only)
=========  ==================================================================================

The other bits are ignored. A switch state has two bits a phase, ``{c[5:4], b[3:2], a[1:0]}``,
coded ``2'b00`` for the middle level (0), ``2'b01`` for positive (+1) and ``2'b11`` for
negative (-1). ``2'b10`` is invalid. For example ``0x1000_0c15`` is a measurement header with
the applied state (+,+,+).

Measurement packet
~~~~~~~~~~~~~~~~~~

A measurement packet is a header and exactly 12 payload words. Each payload word holds a value in
[17:0] (Q3.15), and bits [31:18] are ignored.

======  ======================================  ======
word    content                                 name
======  ======================================  ======
0       stator flux, alpha                      psa
1       stator flux, beta                       psb
2       rotor flux, alpha                       pra
3       rotor flux, beta                        prb
4       phase current a                         ia
5       phase current b                         ib
6       phase current c                         ic
7       neutral-point voltage                   vn
8       DC-link voltage                         vdc
9       rotor speed                             speed
10      torque reference, in the sign of T      tref
11      stator flux magnitude reference         fref
======  ======================================  ======

The speed selects the band ``clamp(floor((speed + 65536) / 4096), 0, 31)``, so a band covers
1/8 per unit of speed and band 16 starts at standstill. For example a speed of 0.3 per unit
(9,830) selects band 18.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet writes ``count`` consecutive addresses from its start address. It must lie
within the coefficient words (0x000 to 0x0FF) or within the bound words (0x100 to 0x102),
otherwise it is dropped. The packet is held in a 16-word staging buffer and written to the shadow
table or the shadow bound registers only after ``in_last`` has arrived on the announced word, so
a dropped packet changes nothing. A completed packet arms a commit, which is applied at the next
measurement header. The commit and the valid mask are specified in the Phalaborwa-MPDTC
specification, section Coefficient tables. For example ``0x2028_0800`` is the header of an
eight-word packet for band 5, and ``0x2100_0300`` that of a packet with the three bound words.

Configuration map
~~~~~~~~~~~~~~~~~

=================  ===========================================================================
address            content
=================  ===========================================================================
0x000 to 0x0FF     coefficient word: band = address[7:3], word = address[2:0]
0x100              [17:0] torque half band ht
0x101              [17:0] flux magnitude half band hf
0x102              [17:0] neutral-point half band hv, [27:18] ``extrap_ceiling``
0x103 to 0x1FF     none (a packet that reaches them is dropped)
=================  ===========================================================================

Word w of a band holds coefficient 2w in [15:0] and coefficient 2w + 1 in [31:16], each a 16-bit
Q2.14 number. Unused bits of the bound words are ignored.

=======  ==========  ================================================================
index    name        meaning
=======  ==========  ================================================================
0        a_ss        stator flux self term (delta form)
1        a_sr        stator flux from rotor flux
2        a_rs        rotor flux from stator flux
3        a_rp        rotor flux self term (delta form)
4        a_rq        rotor flux rotation term (speed dependent, the reason for bands)
5        g_s         current from stator flux
6        g_r         current from rotor flux
7        h           phase projection, nominally sqrt(3)/2
8        k_n         neutral-point voltage gain
9        b_alpha     input gain alpha, stored at 4x, per unit of DC-link voltage
10       b_beta      input gain beta, stored at 4x, per unit of DC-link voltage
11..15   reserved    written with the band, never read
=======  ==========  ================================================================

``extrap_ceiling`` is a 10-bit ceiling on the extrapolated length L, counted in the same unit as
L (the extrapolated length including the two predicted steps). The value 0 means no clamp, 1 and
2 clamp every length to 2, and a value n of 3 or more clamps L to ``min(L, n)``. The frozen
design carries the field to every lane in broadcast word 26 and does not use it, so no value of
it changes a command or status word. The changed design (``mpdtc_eco``, Phalaborwa-MPDTC
specification, section Lane change: length ceiling) clamps each candidate's L at the field in
every lane before the selection, and the length that its lane result word and status word report
is the clamped one.

Framing and drops
-----------------

The stream parser has three states: IDLE between packets, PACKET while a packet is open, and
DISCARD while the rest of a dropped packet is consumed.

* After reset the parser is IDLE. In IDLE a word with ``in_first`` is taken as a header, and a
  word without it is accepted and discarded as a stray word. After a reset, words are therefore
  discarded until one arrives with ``in_first``.
* A word with ``in_first`` inside an open packet (PACKET or DISCARD) drops that packet, unless it
  is already dropped, and is taken as the header of a new packet.
* A packet is dropped at its header when its type is unknown, its count is out of range for its
  type (not 12 for a measurement, outside 1 to 16 for a configuration), a measurement header has
  an applied state with a phase coded ``2'b10``, or the header carries ``in_last``.
* A configuration packet that does not lie within one region of the configuration map is
  dropped.
* A packet is dropped at the word where ``in_last`` arrives early.
* When ``in_last`` is missing from the announced last word, the packet is dropped at the next word
  (word count + 1). The parser then discards words until ``in_last`` (inclusive) or a word with
  ``in_first``, which starts a new packet.

After a drop at the header or at word count + 1 the parser is in DISCARD, or in IDLE if that word
carries ``in_last``. After a drop at an early ``in_last`` it is IDLE.

Every header of type 1 is a sample boundary, and an armed commit is applied there, also when the
packet is dropped at that header or later.

A dropped measurement packet ends its sample with a status word of outcome 2 and no command, so
the gate-drive timer keeps the present state. The status word leaves 2 cycles after the word that
drops an open measurement packet, and 3 cycles after a measurement header that is dropped itself.

The sticky flag ``other_dropped`` is set by a dropped configuration packet, a packet of unknown
type and a stray word. A dropped measurement packet never sets it, and neither do the words that
DISCARD consumes for a packet that is already dropped. The next status word reports the flag and
clears it. A status word that leaves in cycle S reports the events up to cycle S - 3, and a
later event goes to the next status word.

Back-pressure
-------------

``in_ready`` is low during reset and in the three cycles from the release (see below). Otherwise it
is high while a packet is open (PACKET or DISCARD), so a packet that has started is never stalled
and the payload words of a measurement packet are always accepted. Between packets it is low while
any of these holds, and high otherwise:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - condition
     - ``in_ready`` low
   * - a measurement header has been accepted and its status word has not left
     - through the cycle of the status word
   * - a header applied a commit in cycle H (background copy)
     - through cycle H + 261
   * - a configuration packet with ``count`` words completed in cycle P (staged write)
     - through cycle P + count + 3, or through H + 262 + count if that is later and the copy
       of a commit in cycle H still runs in cycle P

Since ``in_ready`` cannot see the type of the next word, the copy holds off a measurement packet
as well. This changes only timing, and it matters only after a sample that ended early (dropped
or unconfigured), because a configured sample lasts longer than the copy.

Let cycle 0 be the first cycle in which ``rst_n`` is high after a reset. The synchronizer passes
the release at the ends of cycles 0 and 1, the logic leaves reset in cycle 2, and ``in_ready``
rises in cycle 3 (the engine is idle after a reset). ``in_ready`` is low in cycles 0, 1 and 2,
so a word presented in cycle 0 is accepted in cycle 3. In ``test_mode`` the synchronizer is
bypassed and the logic leaves reset with ``rst_n``: ``in_ready`` is low in cycle 0 and rises in
cycle 1, so a word presented in cycle 0 is accepted in cycle 1.

Command and status
------------------

Command word
~~~~~~~~~~~~

=======  ===================================================================================
bits     field
=======  ===================================================================================
[5:0]    first-step state u1 of the winner
[6]      sample parity, equal to bit 31 of the same sample's status word
[7]      1 when no candidate of the sample was feasible (outcome 1)
=======  ===================================================================================

Status word
~~~~~~~~~~~

=========  =======================================================================================
bits       field
=========  =======================================================================================
[2:0]      outcome (table below)
[3]        the applied state of this sample's header differs from ``cmd_data[5:0]`` of the last
           command sent since reset (0 when no command has been sent, and 0 for outcome 2)
[4]        ``other_dropped``: a configuration or unknown packet was dropped, or stray words were
           discarded, since the events that the previous status word reported
[5]        a commit was applied at this sample's boundary (for every outcome)
[10:6]     band (0 for outcome 2)
[20:11]    winner's length L for outcome 0, else 0
[30:21]    winner's enumeration index for outcomes 0 and 1, else 0
[31]       sample parity: toggles with every status word, 0 in the first one after reset
=========  =======================================================================================

=======  ===========  ===============================================================
outcome  command      meaning
=======  ===========  ===============================================================
0        yes          the winner is feasible
1        yes          no candidate is feasible, the winner has the smallest violation
2        no           the measurement packet was dropped
3        no           the bounds are not configured
4        no           the band is not configured (bounds are checked first)
=======  ===========  ===============================================================

Every accepted measurement header leads to exactly one status word, unless a reset intervenes.
For outcomes 0 and 1 the command and the status word leave in the same cycle. The status word of
outcome 2 leaves as section Framing and drops gives. Those of outcomes 3 and 4 leave 3 cycles
after the last payload word and report the band and bit 3 as outcomes 0 and 1 do. Outcomes 3 and
4 use the active valid mask after the swap at the sample's own boundary.

For example, a feasible winner with index 62 and L = 17 in band 18, in the second sample after
reset and with bits 3 to 5 clear, gives the status word ``0x87c0_8c80``. Its u1 is (0,0,0), so the
command is ``0x40``.

Lane ports
----------

All lane ports, the clock included, sit on the lane's pin edge facing the middle of the strip.
The lane's inputs are constrained to arrive 5.0 ns after the clock, its outputs have an output
delay of 7.5 ns (they leave within 5.0 ns) and drive 0.2 pF. These budgets are derived in the
specification, section Lane port budgets.

=================  ====  =====  =============================================================
port               dir   width  function
=================  ====  =====  =============================================================
``clk``            in    1      clock
``rst_n``          in    1      synchronized reset from the top
``scan_en``        in    1      scan shift enable, test enable of the lane's clock gates
``scan_in``        in    2      two scan chains
``scan_out``       out   2      two scan chains
``bcast_valid``    in    1      a broadcast word is presented
``bcast_addr``     in    5      broadcast address
``bcast_data``     in    28     broadcast word
``cand_valid``     in    1      a candidate is written into the bank
``cand_data``      in    26     candidate word
``res_valid``      out   1      one-cycle pulse, registered at the pin
``res_data``       out   35     lane result word, registered at the pin, 0 after reset
=================  ====  =====  =============================================================

A sample reaches a lane only once it is confirmed, that is complete and configured, so a lane
sees no clear word for a dropped or unconfigured sample. It then arrives in this order.
Broadcast address 30 (clear) resets the bank's write address, the read pointer and the best
result, and comes at least one cycle before the lane's first candidate (k + 1 cycles in lane k).
Addresses 0 to 8 follow once the band's coefficients are loaded, addresses 9 to 26 once the
prediction is done, each once and in address order, and address 31 (start) comes in the cycle
after address 26. The lane itself accepts addresses 0 to 26 in any order between the clear and
the start word. Candidates are written at consecutive bank addresses, at most one in any four
cycles and at most 256 in a sample, and may still arrive after the start word. The lane reads an
address only after it was written in an earlier cycle, evaluates candidates in bank order up to
the one with the last flag, and then pulses ``res_valid`` once. ``res_data`` holds that result
until the next one. The next clear word may come from the cycle after ``res_valid``. Addresses
27 to 29 are never sent.

Broadcast words
~~~~~~~~~~~~~~~

Words 0 to 26 carry a value in ``bcast_data[17:0]``, and the lane ignores the data of the clear
and start words. Bits [27:18] are zero except in word 26.

=======  ======================================================================
address  value
=======  ======================================================================
0 to 8   a_ss, a_sr, a_rs, a_rp, a_rq, g_s, g_r, h, k_n (18-bit operand form)
9, 10    ba, bb
11..14   psa1, psb1, pra1, prb1 (predicted fluxes)
15       vn1
16..18   ia1, ib1, ic1
19, 20   T0, F0
21, 22   tlo, thi
23, 24   flo, fhi
25, 26   vlo, vhi, and word 26 carries ``extrap_ceiling`` in [27:18]
30       clear
31       start
=======  ======================================================================

The frozen lane leaves ``bcast_data[27:18]`` unread.

Candidate word
~~~~~~~~~~~~~~

=========  ==================================================
bits       field
=========  ==================================================
[5:0]      u1, first-step state
[11:6]     u2, second-step state
[14:12]    transitions t
[24:15]    enumeration index n
[25]       last candidate of this lane in the sample
=========  ==================================================

The lane takes a phase coded ``2'b10`` as the middle level. The top never sends it, because a
header with that code is dropped.

Lane result word
~~~~~~~~~~~~~~~~

=========  =================================================================================
bits       field
=========  =================================================================================
[0]        feasible
[6:1]      u1 of the lane's best candidate, as its candidate word carries it
[16:7]     its enumeration index
[19:17]    feasible: transitions t
[29:20]    feasible: length L
[34:30]    feasible: zero
[34:17]    infeasible: worst violation W at step two
=========  =================================================================================

Where requests meet
-------------------

The table lists every place where two requests can meet on one resource or in one cycle, and the
outcome. Where the order is free, a testbench must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - bank write and prefetch read in the same cycle (lane SRAM port)
     - The write is served. The read waits for the next cycle without a write, and the static
       schedule does not move. An address is read only after it was written in an earlier
       cycle.
   * - band read and the background copy's read (active coefficient table)
     - The band read is served first and the copy waits. The copy still writes every word once.
   * - configuration packet during a sample
     - It cannot start, because ``in_ready`` is low between packets until the cycle after the
       sample's status word. A configuration header with ``in_first`` inside an open
       measurement packet drops that packet (outcome 2) and starts the configuration packet.
   * - configuration packet during the copy
     - It cannot start between packets. One that entered inside an open packet and completes
       during the copy waits in the staging buffer and is written to the shadow after the copy
       ends, with ``in_ready`` low until then.
   * - configuration packet completing just before a measurement header
     - The header waits while the staged words are written (``in_ready`` low), and the commit is
       applied at that header's boundary.
   * - two configuration packets before one boundary
     - They are written in arrival order, the later one wins on a common address, and one swap
       applies both.
   * - swap and the sample's band read
     - The swap happens at the header and the band read after the last payload word, so the
       sample uses the tables, bounds and mask as they are after its own boundary.
   * - measurement packet while a sample is busy
     - Held off by ``in_ready`` until the cycle after the status word.
   * - measurement packet during the copy
     - Held off between packets like a configuration packet (section Back-pressure). Only the
       timing changes.
   * - armed commit and a measurement header that is dropped at the header
     - The commit is applied, and bit 5 of the outcome-2 status word reports it.
   * - reset in mid-packet
     - The packet is lost without a status word. The words that follow are discarded as stray
       words until one with ``in_first``, and if any were discarded the first status word after
       reset reports ``other_dropped``.
   * - reset during a sample
     - The sample is aborted without a command and without a status word. The next status word
       has parity 0.
   * - word presented in the first cycle after reset
     - It is held off for three cycles and accepted in cycle 3 (section Back-pressure). Without
       ``in_first`` it is discarded as a stray word.
   * - command and status of one sample
     - Same cycle.
   * - results of the four lanes
     - They may arrive in any order and in any cycles. The winner follows the total order of the
       specification, section Cost and order, so it does not depend on the arrival order.
   * - broadcast words 0 to 26
     - The top sends them in address order (section Lane ports). The lane accepts any order
       between the clear and the start word.
