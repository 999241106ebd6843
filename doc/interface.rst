Fedaia-TOF interface
====================

Fedaia-TOF fits a straight line through the hit times of four RPC stations
for every candidate road that the sector coincidence logic sends it, and
reports the best fit with a pass or fail decision. This document gives what
you see at the ports and in the registers, fully enough to build a model
of the block and verify it. Times are in ``clk_core`` cycles unless a unit
is given. The fine-time unit (LSB) is 25/256 ns.

Ports
-----

Every port except ``pclk``, ``presetn`` and the ``apb_*`` ports belongs to
``clk_core``. The APB ports belong to ``pclk``, and so do ``scan_in[7]`` and
``scan_out[7]`` in scan shift.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 120.24 MHz
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk_core``. It may stop while no transfer is under way, and the core is not affected
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, same scheme in the ``pclk`` domain
   * - ``hitN_valid``, ``hitN_data``
     - in
     - 1, 32
     - Hit link of station N (0 to 3). Valid only, no back-pressure
   * - ``cand_valid``, ``cand_data``
     - in
     - 1, 16
     - Candidate from the coincidence logic
   * - ``cand_ready``
     - out
     - 1
     - A candidate is accepted in a cycle with ``cand_valid`` and ``cand_ready`` both high. ``cand_ready`` is registered and does not depend on the same cycle's ``cand_valid`` or ``cand_data``
   * - ``res_valid``, ``res_data``
     - out
     - 1, 32
     - Result, valid only, one word for every accepted candidate
   * - ``apb_*``
     - 
     - 
     - APB3 slave: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
   * - ``bist_en``
     - in
     - 1
     - Hands all five memories to the chip's BIST controller
   * - ``bist_st_*``
     - in/out
     - 
     - Station memory BIST bus, shared by the four station memories
   * - ``bist_rt_*``
     - in/out
     - 
     - Road table BIST bus
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode. Both are held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. Seven ``clk_core`` chains (0 to 6) and one ``pclk`` chain (7)

Hit word
--------

A hit link carries one word a cycle while ``hitN_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``fine``
     - Arrival time from the start of the hit's crossing, in LSB (0 to 1023)
   * - 12:10
     - ``strip``
     - Strip offset inside the group
   * - 19:13
     - ``group``
     - Eight-strip group, 0 to 127
   * - 23:20
     - ``tag``
     - Crossing tag, the low four bits of the bunch-crossing number
   * - 31:24
     - 
     - Ignored

A hit in cycle *t* is written to its station memory in cycle *t* + 1 at
address ``{tag[1:0], group}``. The stored word holds ``fine`` in bits 9:0,
``strip`` in 12:10, ``tag`` in 16:13, a 14-bit write stamp in 30:17 and a
valid bit in 31. The stamp is the value of a free-running 14-bit cycle
counter in the write cycle. The counter is cleared by the core reset and
is 0 in cycle 3 of the `Release timing`_ table.

A later hit in the same group and crossing overwrites the earlier one.
Two hits on one link in the same group and crossing keep the second.

Hits are dropped, and counted in ``HIT_DROPS``, in every cycle in which the
block cannot write them: while the core is clearing its station memories
(see `Resets`_), and from the cycle in which ``bist_en`` is first seen high
until clearing after BIST ends. Hits are also dropped while the core is in
reset, but ``HIT_DROPS`` is held in reset then and does not count them.

Candidate and window
--------------------

.. list-table::
   :header-rows: 1

   * - ``cand_data`` bits
     - Field
   * - 3:0
     - Crossing tag *c*
   * - 9:4
     - Road *r*, 0 to 63
   * - 15:10
     - Ignored

The window of a candidate is the groups 2r-1, 2r and 2r+1 (group -1 does
not exist, so road 0 has two) of each station, in crossings *c*, *c* + 1 and
*c* + 2. Crossing offsets *k* are 0, 1 and 2.

A candidate accepted in cycle *a* reads its window in cycles *a* + 2 to
*a* + 10, all four stations in parallel, in this order: offset 0 groups
2r-1, 2r, 2r+1, then offset 1, then offset 2. Read *j* (0 to 8) is at
cycle *a* + 2 + *j*. A read of group -1 returns no hit.

A word read in cycle *t* is a hit of offset *k* when all of these hold:

* its valid bit is 1,
* its tag equals (c + k) mod 16,
* its age, (counter in cycle *t* - stamp) mod 2^14, is at most ``AGE_LIMIT``,
* it was written in cycle *o* + 9 or earlier, so its age is at least
  *t* - *o* - 9.

Here *o* is the cycle in which the candidate was first offered, the first
cycle with ``cand_valid`` high after a cycle with ``cand_valid`` low or
with an acceptance. ``cand_data`` must stay unchanged from *o* to the
acceptance. The block counts *a* - *o* up to 127. A candidate that
waited 71 cycles or more gets no hit, since ``AGE_LIMIT`` is at most 63,
and neither does one whose ``cand_valid`` has been high since cycle 3 of
the `Release timing`_ table or earlier.

When a hit is written to the address being read in the same cycle, the
read returns the new word, whose age is 0, so it is a hit only when
*t* <= *o* + 9.

The window time of a hit is 256 k + fine (0 to 1535). Each station keeps up
to three hits, ordered by window time, and by read index *j* between equal
times. Hits past the third are discarded.

Candidate timing
^^^^^^^^^^^^^^^^

Let cycle 0 be the first link cycle of crossing *c*, so that its hits are
at the ports in cycles 0 to 2, those of *c* + 1 in 3 to 5 and those of
*c* + 2 in 6 to 8. The coincidence logic must first offer its candidate in
a cycle from 1 to 39 and have it accepted in a cycle from 1 to 8. Then
every hit of the window is written before its read, and no page of the
window is reused (by crossing *c* + 4 from cycle 13 on) before its read,
so the candidate sees every hit of its window.

A candidate first offered in a cycle from 1 to 39 never sees a hit of
another crossing, however long the block holds it at the port, because the
hits of its own crossings are written in cycles 1 to 9 and the earliest
word of crossing *c* + 16 in cycle 49. One first offered later can take
words of crossing *c* + 16 as hits. A candidate accepted after cycle 8
loses the hits of any group in which crossing *c* + 4 (for offset 0),
*c* + 5 or *c* + 6 has written before the read. A candidate is accepted
nine cycles after the one before it at the earliest, so with several
candidates in one crossing only the first is sure to see all its hits.

``AGE_LIMIT`` rejects the words of older crossings, and the write-cycle
condition those of later crossings (*c* + 16 on). A word that crossing
*c* - 16 left with the same tag in a quiet group is at least 48 cycles old
at the earliest read (offset 0 read in cycle 3, written in cycle -45 at the
latest), and a hit of the window read on time is at most 11 cycles old
(written in cycle 1, read by cycle 12). The reset value 40 lies between,
and accepts hits of a candidate read up to 29 cycles late. The limit must
be below 48. With a larger value a word of crossing *c* - 16 can be fitted
as a hit of crossing *c*.

``cand_ready`` is low while the core is in reset, while the station
memories are being cleared, while ``bist_en`` or BIST is active, from the
cycle after an acceptance in cycle *a* to cycle *a* + 8, while a scrub
visit holds port B or is due (see `Scrubbing`_), and while the candidate
queue is full. Otherwise it is high.

Road table
----------

The road table holds four 64-bit words a road, one a station, at word
address ``{road, station}``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Meaning
   * - 11:0
     - ``delay``
     - unsigned 12
     - Expected path delay *D* of the station, in LSB
   * - 23:12
     - ``slope_coeff``
     - signed 12, 11 fraction bits
     - Slope coefficient *s*, scaled by 64 (see below)
   * - 35:24
     - ``icpt_coeff``
     - signed 12, 11 fraction bits
     - Intercept coefficient *i*
   * - 45:36
     - ``abscissa``
     - signed 10
     - Centred abscissa *x* = D - D_ref, in LSB
   * - 48:46
     - ``weight``
     - unsigned 3
     - Chi-square weight 2^-weight
   * - 60:49
     - ``ref_delay``
     - unsigned 12
     - Reference delay D_ref of the road, in LSB. Read from the station 0 word only
   * - 63:61
     - 
     - 
     - Not used, read back as written

For a weighted straight-line fit y = t + b x with weights w_n, the host
writes i_n = w_n / sum(w) and s_n = 64 w_n u_n / sum(w u^2), where u_n is
the path delay minus the exact weighted mean path delay, so that
sum(w u) = 0. ``ref_delay`` and ``abscissa`` hold that mean and u_n
rounded to whole LSB. Centring on the rounded mean instead would bias the
slope. The slope *b* is then 1/beta - 1 in units of 1/64, and the inverse
velocity is 1 + b/64. With evenly spaced stations that span W LSB, the
largest \|s_n\| is 57.6 / W, so any span of 58 LSB (5.7 ns) or more fits the
format. Stations from 7.8 to 10.3 m span about 86 LSB and give 0.67.

Fit arithmetic
--------------

All values are two's complement. ``floor`` is an arithmetic shift right.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Width
   * - Aligned time
     - y = window time - D
     - signed 13
   * - Products, per kept hit
     - p_s = s y, p_i = i y, full width, 11 fraction bits
     - signed 25
   * - Sums, per combination
     - S = sum of the four p_s, I = sum of the four p_i
     - signed 27
   * - Rounded slope and intercept
     - b = sat12(rnd(S)), t = sat12(rnd(I))
     - signed 12
   * - Residual, per station
     - e = y - t - floor(b x / 64)
     - signed 17
   * - Chi-square
     - chi2 = sat16(sum of floor(e^2 / 2^weight))
     - unsigned 16
   * - Time at the interaction point
     - t0 = t - floor(b D_ref / 64), for the best combination only
     - signed 19

``rnd`` divides by 2^11 and rounds to nearest, ties away from zero:
rnd(v) = (v + 1024) >> 11 for v >= 0 and -((-v + 1024) >> 11) for v < 0.
``sat12`` limits to -2048 to 2047, ``sat16`` to 65535.

Combinations and decision
-------------------------

With n_s kept hits in station s, there are n_0 n_1 n_2 n_3 combinations,
and combination (h_0, h_1, h_2, h_3) has index
h_0 + n_0 (h_1 + n_1 (h_2 + n_2 h_3)). The block keeps the combination with
the lowest chi-square, and of equal ones the lowest index, so the result
does not depend on the number of lanes or the order of issue.

A candidate with no hit in some station is not fitted. Otherwise it is
accepted when all of these hold (signed compares for b and t0):

* chi2 <= ``CHI2_MAX``,
* ``SLOPE_MIN`` <= b <= ``SLOPE_MAX``,
* the t0 window term.

Here t0 is the value of the result word's ``t0`` field, limited to -512
to 511. With ``OUTSIDE`` (``T0_MAX`` bit 16) at 0, its reset value, the
window term holds when ``T0_MIN`` <= t0 <= ``T0_MAX``. The window is
compared after the limit, so a window whose edge is at -512 or 511 also
accepts every t0 beyond that edge. With the reset values of ``T0_MIN`` and
``T0_MAX`` (-512 and 511) every t0 lies in the window, and every result
equals that of release 1.1. When ``T0_MIN`` is above ``T0_MAX`` the window
is empty, and with ``OUTSIDE`` at 0 no candidate is accepted. The window
never wraps around the ends of the range. With ``OUTSIDE`` at 0 every
result equals that of release 1.2, whatever the thresholds.

Outside mode
^^^^^^^^^^^^

Calibration runs measure the background that the t0 window removes
(cosmic muons and particles from other crossings) by triggering on exactly
the candidates that fall outside the window. With ``OUTSIDE`` at 1 the
window term holds when t0 < ``T0_MIN`` or t0 > ``T0_MAX``, for the same
limited t0 and the same window. The chi-square and slope checks do not
change, and neither do the other fields of the result word.

Because the compare uses the limited t0, a t0 beyond 511 counts as 511 and
one below -512 as -512. With ``T0_MAX`` at 511, for example, a t0 of 735
lies in the window and fails the window term. With the reset window every
t0 lies in the window, so no candidate is accepted. When ``T0_MIN`` is
above ``T0_MAX``, every t0 is below ``T0_MIN`` or above ``T0_MAX``, so
every t0 passes the window term and the chi-square and slope checks alone
decide.

Threshold timing
^^^^^^^^^^^^^^^^

The thresholds act at the end of the pipeline. A result that leaves in
cycle *n* is decided on ``CHI2_MAX``, ``SLOPE_MIN`` and ``SLOPE_MAX`` as they
are in cycle *n* - 2, and on ``T0_MIN``, ``T0_MAX`` and ``OUTSIDE`` as they
are in cycle *n* - 1. A register write takes effect after the slave has
taken the transfer and before ``apb_pready`` rises for it. A result that
leaves before the transfer is taken is therefore decided on the old value,
one that leaves after the transfer completes on the new value, and one in
between on either. Moving the window takes two writes, and the results
that leave between them are decided on a window with one edge moved. A
write to ``T0_MAX`` changes the upper edge and ``OUTSIDE`` in the same
cycle, so every result is decided on the old edge and mode or on the new
edge and mode, never on the edge of one and the mode of the other.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``accepted``
     - Fitted, within the chi-square threshold and the slope window, and passing the t0 window term
   * - 30
     - ``fitted``
     - Every station had a hit
   * - 29:26
     - ``tag``
     - The candidate's crossing tag
   * - 25:20
     - ``road``
     - The candidate's road
   * - 19:10
     - ``slope``
     - b of the best combination, limited to -512 to 511
   * - 9:0
     - ``t0``
     - t0 of the best combination, limited to -512 to 511

When ``fitted`` is 0, ``accepted``, ``slope`` and ``t0`` are 0. Results
leave in the order in which the candidates were accepted, one a cycle at
most.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

The block issues ``NUM_LANES`` combinations a cycle, so a candidate with
N combinations holds the lanes for ceil(N / ``NUM_LANES``) cycles (41 for
81 combinations on two lanes). Back-to-back 81-combination candidates give
one result every 41 cycles. The throughput figure is the mean interval
between the results of such candidates, rounded up to a whole cycle, so a
mean of 41.1 cycles counts as 42 and misses the limit. Shorter candidates
must not be mixed into the measurement, because they lower the mean. An
81-combination candidate accepted on an idle block gives its result at most
72 cycles after acceptance.

Registers
---------

Registers lie in the ``clk_core`` domain and are reached from APB through
a request and acknowledge handshake, so every access has wait states.
Addresses not listed complete with ``apb_pslverr`` high, read as 0 and
change nothing. Writes to read-only registers are ignored without error.
The counters wrap at 2^32 and are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x544F4601
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - 0 clearing, 1 BIST active, 4:2 candidates accepted and not yet moved into an operand bank, 0 to 4. A candidate counts from the second cycle after its acceptance
   * - 0x008
     - ``CHI2_MAX``
     - RW
     - 0x0400
     - 15:0 chi-square threshold
   * - 0x00C
     - ``SLOPE_MIN``
     - RW
     - 0x010
     - 11:0 lower slope bound, signed
   * - 0x010
     - ``SLOPE_MAX``
     - RW
     - 0x0C0
     - 11:0 upper slope bound, signed
   * - 0x014
     - ``AGE_LIMIT``
     - RW
     - 40
     - 5:0 age limit in cycles
   * - 0x018
     - ``T0_MIN``
     - RW
     - 0x200
     - 9:0 lower t0 bound, signed (reset -512)
   * - 0x01C
     - ``T0_MAX``
     - RW
     - 0x1FF
     - 9:0 upper t0 bound, signed (reset 511). 16 ``OUTSIDE``, which inverts the t0 window term (reset 0)
   * - 0x020
     - ``HIT_DROPS``
     - WC
     - 0
     - Hits dropped, all links
   * - 0x024
     - ``CANDIDATES``
     - WC
     - 0
     - Candidates accepted
   * - 0x028
     - ``ACCEPTED``
     - WC
     - 0
     - Results with ``accepted`` set
   * - 0x800 to 0xFFF
     - ``ROAD``
     - RW
     - 
     - Road table, word w at 0x800 + 8 w, bits 31:0 at +0 and 63:32 at +4

WC means that a write of any value clears the counter. An address whose
two low bits are not 0 is not listed. Each write
to ``ROAD`` changes only its half of the word. A write to an RW register
takes only the bits that the table gives. In every register except
``ROAD``, the bits that the table does not give read as 0.
Signed fields are not sign-extended on read, so ``T0_MIN`` reads
0x00000200 after reset, and a write of 0xFFFFFFFF to ``T0_MAX`` reads back
0x000103FF. Note that a negative upper edge written sign-extended to 32
bits also sets ``OUTSIDE``, so write the edge as its 10-bit field.

A read returns the value of one cycle after the slave has taken the
transfer and before ``apb_pready`` rises for it. ``HIT_DROPS`` and
``CANDIDATES`` hold the events up to two cycles before that cycle, and
``ACCEPTED`` the results up to the cycle before it.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A hit write and a window read on one station address in one cycle
     - The read returns the new word
   * - A hit write and a scrub read on one address in one cycle
     - The scrubber sees the new word, which is young, and leaves it
   * - A hit write to an address between a scrub read and its rewrite, or in the rewrite's cycle
     - The rewrite is cancelled, so the hit is kept
   * - Two hits to one group and crossing
     - The later one is kept. There is one link a station, so no two arrive in one cycle
   * - APB and the gather on the road table in one cycle
     - The gather goes first and the APB access waits for a free cycle
   * - A candidate offered in the eight cycles after an acceptance or while the queue is full
     - It waits with ``cand_valid`` high, since ``cand_ready`` is low
   * - Equal chi-squares
     - The lower combination index wins
   * - A scrub visit and window reads on port B
     - Never in one cycle. A visit starts only while no window read is under way, and no candidate is accepted while a visit holds port B
   * - An APB write to a road word while a queued candidate uses that road
     - The candidate uses the words as the gather read them ahead of its operand bank fill (on an idle block 3 to 6 cycles after acceptance, otherwise when the candidate ahead starts its fill), which may mix old and new station words. A write that reaches a word after its read is not seen by that candidate. Change a road only while no candidate uses it
   * - A counter increment and a clearing write in one cycle
     - The counter holds only the events of the write's own cycle
   * - A threshold write while candidates are in flight
     - Results that leave before the slave takes the transfer use the old value, and results that leave after it completes use the new one. See `Threshold timing`_ for the cycles
   * - Hits and candidates around a ``bist_en`` change
     - See `BIST`_

Scrubbing
---------

Each station has a scrubber that visits every address at least once in
8,192 cycles. A visit reads the word on port B and, when it is valid and
older than ``AGE_LIMIT``, writes it back as empty on port B three cycles
later. Cleared and scrubbed words read as 0. A visit falls due every 15
cycles, at the same address in all four stations. It waits for window reads
under way to end, and ``cand_ready`` is low from the cycle in which it
falls due until it has been granted, so a sweep of 512 addresses takes at
most 512 x 15 + 11 cycles. A hit whose stamp wraps can therefore never read
as young. Because a word older than ``AGE_LIMIT`` may already have been
rewritten as empty, raising the limit does not bring such words back. On an
idle block each visit holds ``cand_ready`` low for three cycles, in cycles
532 to 534 of the `Release timing`_ table and every 15 cycles after that.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk_core`` side
     - ``pclk`` side
   * - ``rst_core_n`` low
     - Every core register, counter and the cycle counter return to reset values. ``cand_ready`` and ``res_valid`` are low, hits are dropped. A candidate in flight is lost. The SRAM enable, write and address pins change only at ``clk_core`` edges. An access that the core issued in the cycle in which ``rst_core_n`` falls completes at the next edge. The road table's data and bit-mask pins come from command flops that no reset clears, and it is written only for a pending APB write, so a road word write in flight is performed whole or not at all, and the road table keeps its contents. Its contents are undefined after power-up until the host writes them
     - Every APB transfer completes at once with ``apb_pslverr`` high. A transfer waiting for the core completes so too, by the fourth ``pclk`` edge after ``rst_core_n`` falls, since the slave sees the reset through its copy of the core's ready status, unless the core's acknowledge of it has already reached the slave, in which case it completes normally. A transfer answered with ``apb_pslverr`` is never performed, except one that the core took before the reset reached it, which may or may not have been performed, so write it again. This matters for road words alone, since the core reset returns every register to its reset value. Every transfer gets its own response
   * - ``rst_core_n`` released
     - The scrubber clears all 512 words of each station memory (512 cycles), dropping and counting hits, with ``cand_ready`` low
     - Transfers complete normally once the core's ready status has crossed into ``pclk``
   * - ``presetn`` low
     - A request not yet seen by the core is never performed. One already seen is performed exactly once. A road access that the core took and that waits for BIST is performed when BIST ends, and every transfer after the pulse that reaches the core, register accesses included, waits until then. The core goes on fitting
     - ``apb_pready`` is low and the slave is idle
   * - ``presetn`` released
     - The core takes requests again once it has seen the release. Fitting is not affected
     - The slave takes the next transfer, which completes normally or with ``apb_pslverr``

The cycles in which each of these happens are given in `Release timing`_.

An access in the first cycle after either reset ends completes normally or
with ``apb_pslverr``, and never returns stale data. A command that the core
had taken before a ``presetn`` pulse is still performed once, but the
transfer after the pulse always gets its own response. ``apb_pslverr`` is
low whenever ``apb_pready`` is low.

Release timing
^^^^^^^^^^^^^^

Each reset input is asserted asynchronously and released through a
two-flop synchronizer on its own clock. Here the rising edges of that clock
are numbered from the first one at which the reset input is high, and cycle
*n* ends at edge *n*, so an input in cycle *n* is sampled at edge *n*. The
slave takes a transfer at the first ``pclk`` edge at which ``apb_psel`` is
high and the slave is idle. ``apb_penable`` is not needed for this.

After ``rst_core_n`` rises, with ``bist_en`` and ``test_mode`` low, you see
the following at the ``clk_core`` ports.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Core
   * - 1 and 2
     - Still in reset. ``cand_ready`` is low, and hits are dropped without being counted
   * - 3
     - The core leaves reset and starts the clear. Hits from this cycle to cycle 515 are dropped and counted in ``HIT_DROPS``
   * - 4 to 515
     - The clear of all 512 words of every station memory. ``STATUS`` bit 0 reads 1
   * - 516
     - The first cycle whose hits are written
   * - 517
     - ``cand_ready`` is high for the first time, so a candidate can be accepted in this cycle

The slave also passes the release of ``rst_core_n`` through a two-flop
synchronizer on ``pclk``. Number the ``pclk`` edges P1, P2 and so on from
the first one at which ``rst_core_n`` is high. At P3 the slave tells the
core that it has seen the core's ready status low, and the core takes that
through a two-flop synchronizer. With ``presetn`` high, the core therefore
raises its ready status for APB at the third ``clk_core`` edge after P3, or
at ``clk_core`` edge 5 if that is later. The slave samples that status
through a two-flop synchronizer on ``pclk``, so its copy follows two
``pclk`` edges late. A transfer taken at a ``pclk`` edge completes normally
when the ``pclk`` edge two before it comes after that ``clk_core`` edge.
Earlier transfers complete at once with ``apb_pslverr``, so ``apb_pready``
is high at the next edge. Only ``rst_core_n`` takes that message
back, so after ``presetn`` alone the timing below applies. If ``pclk`` is stopped when ``rst_core_n`` rises, P1 to P3 are the
first edges after it runs again, so the first transfers after the restart
complete with ``apb_pslverr`` as this paragraph gives.

After ``presetn`` rises, number the ``pclk`` edges E1, E2 and so on in the
same way. The slave leaves reset at E2 and takes a transfer first at E3,
including one whose ``apb_psel`` was already high at the release.
``apb_pready`` stays low up to E3. The core sees the release through its
own two-flop synchronizer on ``clk_core`` and raises its ready status at
the third ``clk_core`` edge after E2. The slave's copy of that status is
cleared by ``presetn`` and follows it two ``pclk`` edges late. A transfer
taken at E\ *n* therefore completes normally when *n* is at least 5 and
that ``clk_core`` edge comes before E\ *n-2*. Otherwise it completes at
once with ``apb_pslverr``. The transfer taken at E3 always does, and the
first transfer that can complete normally is taken at E5 or E6, depending
on the phase of the two clocks.

When the two resets overlap, the core raises its ready status at the later
of the two ``clk_core`` edges given above.

Test mode
^^^^^^^^^

``test_mode`` is ORed into the output of all three reset synchronizers
(``rst_core_n`` on ``clk_core`` and on ``pclk``, ``presetn`` on ``pclk``).
While it is high, neither clock domain is reset, whatever ``rst_core_n``
and ``presetn`` do. Fitting, counters, registers and APB transfers go on as
if both inputs were high. The reset inputs still clear the flops of the
synchronizers themselves, which lie on the scan chains. Lower
``test_mode`` only after ``rst_core_n`` has been high for at least two
edges of each clock and ``presetn`` for two edges of ``pclk``, so that
neither domain is reset as it falls. In functional operation
``test_mode`` is held at 0.

BIST
----

``bist_en`` is registered in the block and drives the ``BIST_EN`` pins of
all five macros two cycles later. No memory access, functional or BIST,
reaches a macro in the cycle before or after a ``BIST_EN`` change, so the
BIST controller must wait three cycles after raising ``bist_en`` before its
first access, and must make its last access at least two cycles before
it lowers ``bist_en``. Accesses in the blocked cycles do not reach the
macros. From the cycle in which ``bist_en`` is high, hits are
dropped and counted and APB access to the road table waits, and from the
next cycle ``cand_ready`` is low. A candidate accepted in the cycle in
which ``bist_en`` rises counts as accepted before BIST. For a BIST read whose address is at the ports in cycle *t*, station data
appears on ``bist_st_dout`` (station N in bits 32N+31 to 32N) and road
table data on ``bist_rt_dout`` in cycle *t* + 2. A bit-mask bit of 1
lets its data bit be written. After ``bist_en`` falls, the scrubber clears
the station memories as after a core reset, with cycle *n* of the
`Release timing`_ table, from cycle 3 on, at cycle *f* + *n*, where *f* is
the first cycle in which ``bist_en`` is low. Hits are written from
*f* + 516, and ``cand_ready`` is high from *f* + 517. ``bist_en`` may rise
during the clear that follows a core reset, and the memories are then
cleared after BIST. Keep ``rst_core_n`` high while ``bist_en`` is high. A
core reset ends ``BIST_EN`` at the next edge, without the idle cycles that
the macros need around a ``BIST_EN`` change, so a BIST run that a core
reset interrupts must be repeated. The road table contents are undefined
after BIST and must be written again. An APB write to the road table that waited for
BIST is performed when BIST ends. A candidate accepted before BIST still
gives a result, but its content is undefined. Within two cycles of the
start or the end of a drop period, a hit may be either written or dropped
and counted.

The station BIST bus writes port A (``bist_st_men_a``, ``bist_st_wen``,
``bist_st_addr_a``), reads port B (``bist_st_men_b``, ``bist_st_ren``,
``bist_st_addr_b``) and writes port B (``bist_st_wen_b``), with
``bist_st_din`` and ``bist_st_bm`` for both ports. Port A never reads.
