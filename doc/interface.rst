Mataura-IMD interface
=====================

Mataura-IMD takes one 16x16 luma CU at a time and returns its best inter
prediction: the partition, and for each prediction unit (PU) the mode, the
vectors and the cost. Four streams carry the data (window fill, source
pixels, vector records and decisions), and an AHB-Lite slave carries the
parameters. This document gives what is seen at the ports and registers, in
enough detail to verify the block from. The arithmetic behind a decision is in
the plan (section "Algorithm"), and the Python reference model follows both.

The block is delivered in two revisions with the same ports and registers. The
base revision is described first. The dual-hypothesis revision adds one mode
for forward-only pictures (section "Dual-hypothesis revision") and otherwise
behaves exactly as the base. The ID register tells them apart.

Ports
-----

Every stream uses valid/ready. A beat is transferred on a rising edge of clk
at which both are high. A sender must hold valid and data until the beat is
taken. Ready may be high or low whatever valid is.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk
     - in
     - 1
     -
     - core clock, 909 ps (800 ps in the 1.25 GHz grade of release 1.3)
   * - rst_n
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - hclk
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to clk
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous to hclk
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - wfill_valid, wfill_data
     - in
     - 1, 128
     - clk
     - reference window fill, 16 pixels a beat
   * - wfill_ready
     - out
     - 1
     - clk
     -
   * - src_valid, src_data
     - in
     - 1, 64
     - clk
     - source pixels, 8 pixels a beat
   * - src_ready
     - out
     - 1
     - clk
     -
   * - mvin_valid, mvin_data
     - in
     - 1, 64
     - clk
     - vector records from the motion estimator
   * - mvin_ready
     - out
     - 1
     - clk
     -
   * - dec_valid, dec_data
     - out
     - 1, 96
     - clk
     - decision beats
   * - dec_ready
     - in
     - 1
     - clk
     -
   * - scan_en, scan_in
     - in
     - 1, 16
     - clk, hclk
     - scan shift enable and chain inputs
   * - scan_out
     - out
     - 16
     - clk, hclk
     - chain outputs (low in the RTL, stitched at layout)

Pixels are 8-bit luma. In every bus the lowest byte is the leftmost pixel.
Vectors are in quarter-pel units, 16-bit two's complement, x in the lower half.

Per-CU streams
--------------

The engine walks 16-row CU stripes from left to right. CU k of a stripe sits
16k columns to the right of CU 0. Each CU takes one vector record (8 beats),
32 source beats and one fill set, and gives two decision beats. The four
streams are independent: each may run ahead of the others by as much as its
buffering allows, and the engine starts a CU when all its inputs are in.

Vector record
~~~~~~~~~~~~~

A record is exactly 8 beats on mvin. The vector store holds 16 records, so the
motion estimator can run up to 15 CUs ahead of the CU being evaluated.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Beat
     - Bits
     - Field
   * - 0
     - [0]
     - picture start: the first CU of a picture; it is also a stripe start
   * - 0
     - [1]
     - stripe start: the first CU of a stripe
   * - 0
     - [2], [3]
     - top neighbor has a forward vector, a backward vector
   * - 0
     - [4], [5]
     - top-right neighbor has a forward vector, a backward vector
   * - 0
     - [6]
     - co-located vector present
   * - 0
     - [7]
     - forward-only picture (used by the dual-hypothesis revision only)
   * - 0
     - [15:8]
     - co-located distance d_col (0 is taken as 1)
   * - 1
     - [31:0], [63:32]
     - motion estimator's forward vector, backward vector
   * - 2
     - [31:0], [63:32]
     - forward vector predictor, backward vector predictor
   * - 3
     - [31:0], [63:32]
     - top neighbor's forward vector, backward vector
   * - 4
     - [31:0], [63:32]
     - top-right neighbor's forward vector, backward vector
   * - 5
     - [31:0]
     - co-located vector

Each 32-bit vector field holds x in its lower 16 bits and y in its upper 16.
Unlisted bits and beats 6 and 7 are reserved. They are written as zero and
ignored. The base revision ignores bit [7] as well, so it gives the same
decisions whether the motion estimator sets that bit or not. A neighbor or
co-located vector whose flag is clear may hold any value and is ignored. The
left neighbor is not in the record: the engine takes it from its own decision
for the previous CU of the stripe.

Source pixels
~~~~~~~~~~~~~

A CU's source is 32 beats in raster order. Beat b holds row b/2, columns
8(b mod 2) to 8(b mod 2)+7. The source buffer holds two CUs, so the source of
CU k+1 can arrive while CU k is evaluated.

Window fill
~~~~~~~~~~~

Each direction has a 128x64 reference window. For a CU of the stripe at
column position 16k and row position y, the window covers picture columns
16k-64 to 16k+63 and rows y-24 to y+39, so the CU sits at window column 64 and
window row 24. Window column c is called logical column c of that CU.

A fill beat is one row of a 16-column strip: wfill_data holds columns 16s to
16s+15 of one window row. A fill set brings the window from the previous CU's
content to the current CU's content, and has one of two forms:

- Stripe start (the record has stripe start or picture start set): the whole
  window, 1,024 beats. Forward direction first, then backward. In each
  direction, strips s = 0 to 7 in order, and in each strip rows 0 to 63.
- Every other CU: the new strip, logical columns 112 to 127 of the CU's own
  window, 128 beats. Forward rows 0 to 63, then backward rows 0 to 63.

Fill set k belongs to CU k and is sent in CU order. The engine takes no beat
of fill set k before it has received beat 0 of record k, since that beat says
which form the set has. It also takes none before the last window read of CU
k-2 (for a stripe start, of every earlier CU), because the strip that fill set
k writes is still in the usable window of CU k-2. A fill set can therefore be
written while the previous CU is evaluated. A CU reads no window row before
its whole fill set is written. A late fill shows as a gap between CUs, never
as wrong pixels.

Decision beats
~~~~~~~~~~~~~~

Each CU gives two beats, in CU order: PU 0, then PU 1. For 2Nx2N the second
beat is empty. dec_data is zero while dec_valid is low.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [2:0]
     - partition: 0 2Nx2N, 1 2NxN, 2 Nx2N, 3 2NxnU, 4 2NxnD, 5 nLx2N, 6 nRx2N
   * - [3]
     - PU index
   * - [4]
     - empty: the second beat of 2Nx2N, which has PU index 1, bit [5] as the
       first beat, and every other bit zero
   * - [5]
     - picture start as the engine took it: the record's flag, or 1 for the
       first CU after a core reset
   * - [8:6]
     - mode: 0 forward, 1 backward, 2 bi, 3 symmetric, 4 skip, 5 direct,
       6 dual hypothesis (never given by the base revision), 7 none
   * - [9], [10]
     - forward vector used, backward vector used
   * - [15:11]
     - zero
   * - [47:16]
     - forward vector (zero when not used)
   * - [79:48]
     - backward vector (zero when not used)
   * - [95:80]
     - the PU's cost, saturated at 65,535

PU 0 is the top PU of a horizontal split (2NxN, 2NxnU, 2NxnD) and the left PU
of a vertical split (Nx2N, nLx2N, nRx2N). Mode 7 (none) means that no
candidate of the CU was valid. Its first beat has partition 0, cost 65,535 and
no vector, and its second beat is empty.

A two-CU decision queue absorbs dec_ready stalls. A CU starts only while the
queued decisions and the CUs in evaluation leave a free entry for it, so a
stall of any length loses no decision. While the queue is full the engine
stops at a CU boundary, and the input streams fill their buffers and then
stop.

Registers
---------

The AHB-Lite slave decodes haddr[11:0]. It never inserts wait states except
on a CTRL write that includes byte 0 while COMMIT_BUSY is set (below), and
hresp is always OKAY. Writes of a byte or halfword change only the addressed
bytes. Reads of unmapped addresses return zero, and writes to them are
ignored. Bits that the table does not list read as zero, and writes to them
are ignored. hrdata is zero outside the data phase of a read.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x01494D44 (base), 0x02494D44 (dual hypothesis)
     - [31:24] revision (1 base, 2 dual hypothesis), [23:0] "IMD"
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] COMMIT: writing 1 commits the shadow registers; reads zero
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] COMMIT_BUSY: a commit has not yet been acknowledged by the core
   * - 0x010
     - LAMBDA
     - RW
     - 0x00000010
     - [15:0] lambda, unsigned with 4 fraction bits
   * - 0x014
     - DIST
     - RW
     - 0x00010101
     - [7:0] d_fwd, [15:8] d_bwd, [23:16] d_fwd2 (used by the dual
       hypothesis revision); 0 is taken as 1
   * - 0x018
     - ENABLE
     - RW
     - 0x000000FF
     - [0] forward, [1] backward, [2] bi, [3] symmetric, [4] skip,
       [5] direct, [6] 2NxN and Nx2N, [7] asymmetric partitions,
       [8] dual hypothesis (has no effect in the base revision)

LAMBDA, DIST and ENABLE are shadow registers. Software writes them, then
writes CTRL.COMMIT. The commit copies them into a held set in the hclk domain
and passes it to the core by a request and acknowledge through two-flop
synchronizers. The held set does not change until the core has acknowledged,
so a write to a shadow register right after a commit, or an AHB reset, never
reaches the set that the core copies. While the core is out of reset and clk
runs, COMMIT_BUSY clears within 10 hclk cycles of the commit. A CTRL write
that includes byte 0 while COMMIT_BUSY is set is stalled with hreadyout low
until COMMIT_BUSY clears, and then takes effect (a commit if bit 0 is 1). A
write of bytes 1 to 3 alone completes at once and does nothing. The stall
does not look at the write data, so hreadyout has no path from hwdata.

Picture start and the parameter set
-----------------------------------

The core keeps a current set, used by its CUs, and a pending set. A commit
that reaches the core replaces the pending set. A CU whose record has picture
start set does not begin until a pending set is there. It then makes the
pending set current and uses it, and the pending set is emptied. Every other
CU uses the current set. Software must therefore commit once for every
picture, before that picture's first CU can begin, even if nothing changed.
A commit that reaches the core before the previous picture's first CU has
begun replaces that picture's pending set, so software commits a picture's
set only after the previous picture's first CU has begun, which the previous
picture's first decision beat shows.
Each CU keeps the set that it started with until its decision is made, so CUs
of two pictures can overlap.

Resets
------

rst_n resets the core (the clk domain). It is asserted asynchronously and
released through a two-flop synchronizer. hresetn resets the AHB slave and
register file (the hclk domain) synchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - rst_n low
     - wfill_ready, src_ready, mvin_ready and dec_valid fall at once and stay
       low until two clk edges after rst_n rises. Every buffered record,
       source, window, decision and parameter set is discarded. The partners
       on all four streams must be restarted too: the first CU after a core
       reset is taken as a picture start and a stripe start, whatever its
       record says, so it needs a commit and a whole-window fill set.
   * - power-up
     - with both resets low, the register port and the handshake take their
       reset values whether clk runs or not. No CTRL write waits after
       hresetn rises.
   * - hresetn low
     - the registers return to their reset values and COMMIT_BUSY clears. A
       commit whose CTRL write completed while the core was out of reset and
       clk ran has been taken, unless it was still waiting after an earlier
       hresetn (below). Only a commit held by a core reset, a stopped clock
       or such a wait is dropped, and software then commits again. The core
       keeps its current and pending sets, and the streams run on. No CTRL
       write waits after hresetn rises. A commit in the first three hclk
       cycles after it, or while the core still holds the acknowledge of a
       request that hresetn cut, is raised once the acknowledge reads low,
       and its COMMIT_BUSY clears within 12 hclk cycles while the core is
       out of reset and clk runs.
   * - AHB access while the core is in reset
     - register reads and writes complete as usual, with or without a
       running clk. A commit is taken by the core after its reset ends, and
       COMMIT_BUSY stays set until then.
   * - first cycle after a reset ends
     - an AHB transfer in the first hclk cycle with hresetn high is taken.
       mvin_ready and src_ready are high at the third clk edge after rst_n
       rises, so a record or source beat offered then is taken; wfill_ready
       waits for beat 0 of the first record.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - window read and fill write on one bank
     - the read has priority. A fill beat waits for a cycle in which both
       banks that it writes are free. The content a read sees is fixed by the
       rule that a CU reads nothing before its fill set is written and fill
       set k is not written before the last read of CU k-2.
   * - source buffer write and read of one word
     - cannot happen: CU k+2's source is taken only after the last source
       read of CU k.
   * - vector store full
     - mvin_ready is low while 16 records are stored; the record of the CU
       being evaluated is freed when its candidates are derived.
   * - commit against a CU in flight
     - the CU keeps the set that it started with (section "Picture start and
       the parameter set").
   * - CTRL write that includes byte 0 while COMMIT_BUSY is set
     - stalled, then taken; the last commit before a picture start wins. A
       write of bytes 1 to 3 alone completes at once and does nothing.
   * - AHB access while the core is in reset
     - see "Resets".
   * - dec_ready low
     - the queue holds up to two CUs and the engine stops at a CU boundary;
       nothing is lost, and decisions leave in CU order.
   * - the same candidate reached twice
     - evaluated twice; a later equal cost never replaces a best (ties keep
       the earlier candidate).
   * - ENABLE[8] and a record's bit [7] disagree
     - the CU runs as in the base revision (section "Dual-hypothesis
       revision").

Dual-hypothesis revision
------------------------

The dual-hypothesis revision (ID 0x02494D44) predicts the CUs of forward-only
pictures from two forward references. The first is in the forward window as
usual, and the second takes the place of the backward reference in the
backward window. The refinement's odd slots then take dual steps instead of
symmetric steps. A dual step codes one vector and derives the second from it
by the ratio of the two reference distances, d_fwd2 / d_fwd (DIST[23:16] and
DIST[7:0]).

Software sets ENABLE[8] in the parameter set of such a picture, and the motion
estimator sets bit [7] in every record of it. ENABLE[8] is part of the
committed set, so it changes only at picture starts. The engine looks at each
CU's own record bit and keeps no copy of it from one CU to the next.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - ENABLE[8]
     - Record bit [7]
     - The CU runs
   * - 0
     - 0 or 1
     - exactly as in the base revision
   * - 1
     - 0
     - exactly as in the base revision, with symmetric steps of mode 3 (the
       picture is not forward-only)
   * - 1
     - 1
     - as a dual CU

With ENABLE[8] clear the dual revision gives the base revision's decision
beats and register values, beat for beat, and only the ID register differs.
The base revision ignores ENABLE[8] and bit [7] altogether.

Windows and candidates
~~~~~~~~~~~~~~~~~~~~~~

In a dual CU the backward window holds the second forward reference. The fill
stream, the record fields and the independent candidates keep their format
and rules, and the record's backward vector fields refer to the second
reference. Software normally clears ENABLE[1], [2] and [5] for forward-only
pictures, because those candidates are meant for a backward reference, but
the engine does not force them off. A forward-only picture that runs with
ENABLE[8] clear also needs ENABLE[3] clear, or its symmetric steps mirror the
point into the second forward reference and can give mode 3.

The second reference is read through a window of the same size and place as
the first, so the ratio of the distances shortens the reach of dual steps. At
d_fwd2 / d_fwd = 2, for example, v2 is inside only for pt.x from -90 to 89 and
pt.y from -42 to 41, and points beyond that give invalid steps.

Dual steps
~~~~~~~~~~

Step s of a dual CU evaluates the same point as a symmetric step,
pt = center + offset(s), with the same offsets, the same center (starting at
the motion estimator's forward vector), the same refinement best cost and the
same strictly-lower compare on C(0) (plan, section "Candidates"). It uses:

- the first vector pt in the forward window,
- the second vector v2 in the backward window, per component
  (pt x d_fwd2 x recip(d_fwd) + 8192) >> 14 with recip(d) = floor(16384 / d)
  and an arithmetic shift, as AVS2 derives it. The sign is kept, and each
  component is clipped to -32,768 to 32,767 (plan, section "Vector
  scaling"). A distance of 0 is taken as 1.

Both directions are interpolated and averaged as for bi. A step is valid when
ENABLE[3] is set and both pt and v2 are inside the usable window, by the same
rule as every other candidate. An invalid step takes its slot and changes no
best. The rate counts only the coded vector, so it is that of a symmetric
step, n = 2 + se(pt.x - mvp_f.x) + se(pt.y - mvp_f.y).

For example, with d_fwd = 4 and d_fwd2 = 5 the point (143, -4) gives
v2 = (179, -5), whose footprint ends at window column 127, so the step is
valid. The point (144, -4) gives v2 = (180, -5), whose footprint reaches
column 128, so that step is invalid. The symmetric mirror of the same point
with d_bwd = 5 would be (-180, 5). With d_fwd = 2 and d_fwd2 = 3 the point
(6, -7) gives v2 = (9, -10), because -10.5 goes up to -10.

A PU whose best candidate is a dual step gives mode 6 in its decision beat,
with both used bits ([9] and [10]) set, pt in [47:16] and v2 in [79:48]. The
rest of the beat is as for the other modes. As the left neighbor of the next
CU, a dual PU gives both directions with those two vectors, by the unchanged
rules of SKIP_L and SKIP_MED.
