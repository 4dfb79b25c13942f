Mataura-IMD plan
================

Mataura-IMD is the inter mode decision engine of an 8K AVS2 broadcast
encoder. Four engines share a picture, and each must decide a 16x16 luma CU
every 565 cycles of its 1.1 GHz clock (498 Mpixel/s at 256 pixels a CU). We
plan 512 cycles a CU and keep the rest for CU-boundary bubbles, so the
sustained figure must stay at or below 563 cycles a CU. The block is one flat
level, ``mataura_imd``, in ASAP7. The ports, registers and stream formats are
in the interface document (Mataura-IMD interface).

Operation
---------

Inside its CTU rows the engine walks 16-row CU stripes from left to right, so
each reference window slides by 16 columns a CU. For every CU it takes 32
source beats, one 8-beat vector record and a fill set of 128 beats (the new
16-column strip of the forward window, then of the backward window). At the
first CU of a stripe the whole window is loaded instead, 1,024 beats.

Each CU evaluates 2 x LANES candidates, one a slot. A slot interpolates one
candidate at quarter-pel in both directions, averages the two predictions
where the mode needs both, and costs the result against the source. Even
slots take independent candidates, odd slots take the steps of the symmetric
refinement, whose next point is chosen by the compare of the step before. The
candidates that use only the motion estimator's vectors come first, because
the skip candidates need the left CU's decision, which is known about 30
cycles into the next CU.

The dual-hypothesis revision changes only the odd slots of CUs in forward-only
pictures. There the backward window holds a second forward reference, and the
refinement takes dual steps, whose second vector is the first scaled by the
ratio of the reference distances (interface, section "Dual-hypothesis
revision").

Cycle budget
~~~~~~~~~~~~

Four engines share a picture at 60 frames a second. A 7680 x 4320 picture
holds 129,600 CUs, so each engine decides 1,944,000 CUs a second, one every
565.8 cycles at 1.1 GHz. The specification's sustained limit is 563 cycles a
CU. When each engine takes a contiguous quarter of the 64-row CTU rows
(design review S1), a quarter is 17 CTU rows, or 68 stripes of 480 CUs once
the picture is padded to 4,352 rows, and the limit becomes 561.7 cycles. The
whole-window load at each stripe start costs about 1,030 cycles, or 2.1
cycles a CU over a stripe.

.. list-table::
   :header-rows: 1

   * - LANES
     - Candidates
     - Slot (cycles)
     - CU (cycles)
   * - 6
     - 12
     - 43
     - 516
   * - 7
     - 14
     - 37
     - 518
   * - 8
     - 16
     - 32
     - 512

Window banks and fill
~~~~~~~~~~~~~~~~~~~~~

Each direction has four 256 x 64 banks of 8 pixels a word. A window column c
of the CU with stripe index j lies in physical column (c + 16j) mod 128, so a
16-column strip keeps its physical place while the window slides. Physical
group g (8 columns) lies in bank g mod 4 at word 4 x row + g / 4. A footprint
row of 23 pixels always lies within 4 consecutive groups, one in each bank, so
every bank reads one word for it, and the aligner picks the 23 pixels from the
32.

A candidate reads 23 rows a direction in its 32-cycle slot. With LANES = 8
the vertical filter gives output row r in cycles 2r and 2r+1 of the slot and
needs window rows r to r+7, so rows 0 to 6 are read in the odd cycles before
the slot and rows 7 to 22 in its even cycles. Each bank is then free in 9
cycles a slot, 144 a CU, against the 64 fill beats that each direction
needs. Reads have priority, and a fill beat waits for a cycle in which both
banks that it writes are free.

Because the next candidate's first seven rows arrive while the current one
still needs its last eight, the vertical filter has two sets of seven history
rows that alternate by candidate (design review R2). Filtering vertically
first on raw 8-bit rows gives the same result as the reverse order, because
the plan keeps full precision between the passes, and it needs half the
history bits.

Symmetric loop
~~~~~~~~~~~~~~

The best-so-far compare and the choice of the next symmetric point are one
cycle. From a symmetric step's last window read to its compare we allow 16
cycles:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - bank read into the channel register
     - 1
   * - align
     - 1
   * - vertical filter
     - 2
   * - horizontal filter, both half rows
     - 3
   * - bi-average and residual
     - 1
   * - Hadamard rows
     - 1
   * - Hadamard columns and absolute value
     - 2
   * - 4x4 sum, rate and part add
     - 2
   * - compare
     - 1
   * - total (limit 16)
     - 14

A step's last read is at cycle 30 of its slot and its compare at 44. The
offset, mirror scaling and addressing take 3 more cycles, so the next step
could read from cycle 47. Its slot is two slots later, and its first read is
due at 64 - 13 = 51, which leaves 4 cycles spare. A stage added to the table
comes out of that margin.

Dual steps use the same loop. The scaler multiplies the point by a factor that
the candidate generator computes at CU start, once it has copied the CU's
record, and it is chosen there: d_fwd2 x recip(d_fwd) without negation for a
dual CU, d_bwd x recip(d_fwd) with negation for every other CU. Inside the
loop a dual step sees the same registers, scaler, window check and compare as
a symmetric step, so no stage is added and the 4 spare cycles are kept. Only
the loading of the factor register changes, and it is outside the loop.

Algorithm
---------

This section fixes the arithmetic bit for bit. The reference model and the
RTL both follow it.

Window coordinates
~~~~~~~~~~~~~~~~~~

A CU's window has 128 columns and 64 rows, with the CU at column 64 and row
24 (section "Window fill" of the interface). Columns 0 to 15 are being
refilled for the next CU, so the usable window is columns 16 to 127 and rows
0 to 63.

For a vector (vx, vy) in quarter-pel, the integer part is ix = vx >>> 2 and
iy = vy >>> 2 (arithmetic shift, so -1 gives -1), and the phase is
fx = vx & 3, fy = vy & 3. The footprint is the 23x23 block of window pixels
with its top-left corner at column 61 + ix and row 21 + iy. A direction is
inside when its footprint lies in the usable window, which is
-45 <= ix <= 44 and -21 <= iy <= 20. Every phase uses the whole footprint.

Interpolation
~~~~~~~~~~~~~

The 8-tap luma filters of AVS2, indexed by phase:

.. list-table::
   :header-rows: 1

   * - Phase
     - Taps 0 to 7
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - -1, 4, -10, 57, 19, -7, 3, -1
   * - 2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 3
     - -1, 3, -7, 19, 57, -10, 4, -1

With W the window and F the table, the prediction at CU pixel (x, y), both 0
to 15, is::

    acc = sum over i, j in 0..7 of F[fy][i] * F[fx][j] * W[21 + iy + y + i][61 + ix + x + j]
    P(x, y) = clip((acc + 2048) >>> 12, 0, 255)

The sum is exact (no rounding between the two passes), so it can be computed
vertically first on raw 8-bit rows, as the RTL does, or horizontally first.
Phase 0 in both directions gives the integer pixel, and phase 0 in one
direction gives the usual one-dimensional (sum + 32) >>> 6. A vertically
filtered sample lies in -6,120 to 22,440 (16 bits signed), and acc needs 23
bits signed.

A bi-predicted or symmetric candidate averages its two predictions:
B(x, y) = (P0(x, y) + P1(x, y) + 1) >> 1.

Distortion
~~~~~~~~~~

The residual is D = S - B, with S the source pixel (9 bits signed). Each 4x4
block of D is transformed by the Hadamard matrix H::

    H = [[1,  1,  1,  1],
         [1, -1,  1, -1],
         [1,  1, -1, -1],
         [1, -1, -1,  1]]
    T = H * D4 * H
    satd4 = (sum of |T| over its 16 entries + 1) >> 1

All 16 entries of T have the parity of the block's sum, so the sum of their
absolute values is even and the rounding term never changes satd4. The CU has
16 blocks, block (bx, by) covering columns 4bx to 4bx+3 and rows 4by to 4by+3.
satd4 needs 15 bits.

Partition parts
~~~~~~~~~~~~~~~

Thirteen parts cover the seven partitions. A part's SATD is the sum of satd4
over its blocks.

.. list-table::
   :header-rows: 1

   * - Part
     - Partition, PU
     - Blocks
   * - 0
     - 2Nx2N
     - all
   * - 1, 2
     - 2NxN, PU 0 and 1
     - by in 0..1, by in 2..3
   * - 3, 4
     - Nx2N, PU 0 and 1
     - bx in 0..1, bx in 2..3
   * - 5, 6
     - 2NxnU, PU 0 and 1
     - by = 0, by in 1..3
   * - 7, 8
     - 2NxnD, PU 0 and 1
     - by in 0..2, by = 3
   * - 9, 10
     - nLx2N, PU 0 and 1
     - bx = 0, bx in 1..3
   * - 11, 12
     - nRx2N, PU 0 and 1
     - bx in 0..2, bx = 3

Rate
~~~~

Each candidate has a bit estimate n. For a vector difference d, the signed
Exp-Golomb length is se(d) = 2 floor(log2(k + 1)) + 1 with k = 2d - 1 for
d > 0 and k = -2d otherwise. With mvp_f and mvp_b the record's predictors:

.. list-table::
   :header-rows: 1

   * - Candidate kind
     - n
   * - forward
     - 2 + se(vf.x - mvp_f.x) + se(vf.y - mvp_f.y)
   * - backward
     - 2 + se(vb.x - mvp_b.x) + se(vb.y - mvp_b.y)
   * - bi
     - 2 + the four se terms of both vectors
   * - symmetric, dual step
     - 2 + se(vf.x - mvp_f.x) + se(vf.y - mvp_f.y)
   * - skip, direct
     - 1

The rate is R = (lambda * n + 8) >> 4, and the candidate's cost in part p is
C(p) = SATD(p) + R. Differences are taken in 17 bits, so se() is at most 33,
n is at most 68 for one vector and 134 for bi (8 bits), and R is at most
548,856 (20 bits).

Vector scaling
~~~~~~~~~~~~~~

The decoder derives the vectors that AVS2 does not code (IEEE 1857.4, the
symmetric, dual-hypothesis and temporal direct derivations), and the engine
must cost exactly those vectors. They are formed per component in two's
complement, with the reciprocal recip(d) = floor(16384 / d) for d in 1 to 255,
a distance of 0 taken as 1, and >> an arithmetic shift (towards minus
infinity)::

    mirror(v, num, den) = -((v * num * recip(den) + 8192) >> 14)
    second(v, num, den) = (v * num * recip(den) + 8192) >> 14
    direct(c, num, den) = sign(c) * ((recip(den) * (1 + |c| * num) - 1) >> 14)

The symmetric mirror is mirror(pt, d_bwd, d_fwd), the second vector of a dual
step is second(pt, d_fwd2, d_fwd), and direct takes forward
direct(col, d_fwd, d_col) and backward -direct(col, d_bwd, d_col). Each result
is clipped to -32,768 to 32,767. The product needs 38 bits. A clipped
component lies far outside the window, so a candidate with one is always
invalid.

For example, with d_fwd = 2 and d_bwd = 3 the factor is 3 x 8192 = 24,576,
and the forward vector (-4, -7) mirrors to (6, 10): -7 x 24,576 + 8192 is
exactly -10 x 16384. With d_fwd = 6 the reciprocal is 2730, not the rounded
2731. Direct with d_col = 6 and d_fwd = d_bwd = 2 takes the co-located vector
(13, -5) to forward (4, -1) and backward (-4, 1).

The scaler computes all three as (p + t) >> 14, where p is v x num x
recip(den), negated for the mirror and for direct's backward vector. The term
t is 8192 for second and 8191 for mirror, since (-p + 8191) >> 14 equals
-((p + 8192) >> 14). For direct it is recip(den) - 1, or 16384 - recip(den)
where the signed product is negative, which keeps direct's sign and
magnitude form. The factor num x recip(den) and recip(d_col) - 1 are formed
once per CU, outside the symmetric loop.

Candidates
~~~~~~~~~~

A CU evaluates 2 x LANES candidates, 16 at LANES = 8, in slots of
ceil(256 / LANES) cycles. Even slots take the independent candidates in list
order, and odd slots take the steps of the symmetric refinement. At LANES = L
the first L entries of the independent list are used, and the refinement has
L steps.

.. list-table:: Independent candidates
   :header-rows: 1
   :widths: 6 12 8 74

   * - Index
     - Name
     - Mode
     - Vectors and conditions
   * - 0
     - FWD
     - 0
     - forward only, the motion estimator's forward vector; ENABLE[0]
   * - 1
     - BWD
     - 1
     - backward only, the motion estimator's backward vector; ENABLE[1]
   * - 2
     - BI
     - 2
     - both motion estimator vectors; ENABLE[2]
   * - 3
     - SKIP_L
     - 4
     - the left neighbor's vectors and directions; ENABLE[4], and not the
       first CU of a stripe
   * - 4
     - SKIP_T
     - 4
     - the top neighbor's vectors and directions; ENABLE[4]
   * - 5
     - SKIP_TR
     - 4
     - the top-right neighbor's vectors and directions; ENABLE[4]
   * - 6
     - DIRECT
     - 5
     - bi, forward direct(col, d_fwd, d_col), backward
       -direct(col, d_bwd, d_col) per component; ENABLE[5] and co-located
       present
   * - 7
     - SKIP_MED
     - 4
     - per direction, used when the left, top and top-right neighbors all
       have it, with the per-component median of their three vectors;
       ENABLE[4], and not the first CU of a stripe

The left neighbor is the previous CU's decision, taken from its PU 1 when its
partition is Nx2N, nLx2N or nRx2N, and from its PU 0 otherwise. Its
directions are that beat's used bits, so a left CU of mode none gives no
direction. A skip candidate with no direction is invalid.

The symmetric refinement keeps a center, starting at the motion estimator's
forward vector, and a best cost, starting empty. Step s evaluates the point
pt = center + offset(s), forward vector pt and backward vector
mirror(pt, d_bwd, d_fwd) per component, as a bi prediction of mode 3.
ENABLE[3] must be set. The offsets in quarter-pel are:

.. list-table::
   :header-rows: 1

   * - Step
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - offset
     - (0, 0)
     - (2, 0)
     - (-2, 0)
     - (0, 2)
     - (0, -2)
     - (1, 0)
     - (-1, 0)
     - (0, 1)

After step s is costed, if it is valid and its 2Nx2N cost C(0) is below the
best cost, the best cost becomes C(0) and the center becomes pt. This compare
and the choice of the next point happen in one cycle. Vector sums are taken
in 16 bits and wrap.

In a dual CU of the dual-hypothesis revision (ENABLE[8] and the record's bit
[7] both set), step s evaluates the same point pt with forward vector pt and
backward vector second(pt, d_fwd2, d_fwd) per component, as a bi prediction
of mode 6. Its enable, center, best cost and compare are those of a symmetric
step. For example, with d_fwd = 2 and d_fwd2 = 3 the point (6, -7) gives the
second vector (9, -10), where the symmetric mirror with d_bwd = 3 gives
(-9, 10). The half-way value -10.5 goes up to -10 in both.

A candidate is valid when its enable and conditions hold, it uses at least one
direction, and every direction that it uses is inside. An invalid candidate
still takes its slot, but it is not interpolated and changes no best.

Decision
~~~~~~~~

For each of the 13 parts the decision keeps the best valid candidate so far.
A candidate replaces it only when its C(p) is strictly lower, so ties keep the
earlier slot. Once every slot is costed, each partition gets the total::

    total = sum of its parts' best costs + ((lambda * nb + 8) >> 4)

with nb = 1 for 2Nx2N, 3 for 2NxN and Nx2N, and 5 for the asymmetric
partitions. 2NxN and Nx2N take part only when ENABLE[6] is set, the
asymmetric ones only when ENABLE[7] is set. The partition with the least total
wins, the lower number on a tie. Each of its PUs gives a decision beat with
the mode, directions and vectors of its part's best candidate and that
part's cost. If no candidate of the CU was valid, the decision is mode 7
(interface section "Decision beats"). Costs are kept to 24 bits inside the
engine and saturated only in the beat.

The engine's parameter set (lambda, distances, enables) is the one that the
CU started with (interface section "Picture start and the parameter set").

Unit interfaces
---------------

The core has three groups of units. The front end (``u_seq``, the two
``imd_fetch`` and the two ``imd_interp`` instances) starts CUs, schedules the
window reads and fill writes, and turns window rows into predictions. The
candidate side (``u_vec``, ``u_src``, ``u_cand``, ``u_regs``) holds the
records, the source and the parameters, and derives candidates. The back end
(``u_cost``, ``u_decide``) costs predictions and decides. All signals below
are on clk and active high unless stated. A CU's tag is the parity of its
start count since reset, and at most two CUs (one of each tag) are in flight.

CU start
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - From, to
     - Meaning
   * - rec_hdr_valid, rec_hdr_stripe
     - u_vec, u_seq
     - pulse when beat 0 of a record is taken; stripe is the record's stripe
       start or picture start, forced to 1 for the first record after reset
   * - rec_done
     - u_vec, u_seq
     - pulse when beat 7 of a record is taken
   * - src_avail
     - u_src, u_seq
     - the source of the next CU to start is complete
   * - param_pending
     - u_regs, u_seq
     - a committed parameter set is pending
   * - queue_room
     - u_decide, u_seq
     - queued decisions plus CUs in flight leave an entry free
   * - cu_start, cu_tag, cu_picture, cu_stripe
     - u_seq, all
     - pulse when a CU begins, with its tag and the picture start and stripe
       start as taken (both set for the first CU after reset)
   * - param_lambda[tag], param_enable[tag], param_dist_fwd[tag],
       param_dist_bwd[tag], param_dist_fwd2[tag]
     - u_regs, all
     - the set that the CU of each tag started with; it changes only at that
       tag's cu_start

Slots run back to back across CU boundaries, so a CU's first preload reads
fall in the odd cycles of the previous CU's last slot. u_seq decides to start
a CU in time for its first read, when a record is complete, its source is in,
its fill set is written, queue_room is high, and param_pending is high if the
CU is a picture start. If a condition is not met then, the slot sequence
waits, which shows as a bubble between CUs. The picture start of a CU comes
from u_seq's own queue of rec_hdr flags, in record order.

Candidates
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - From, to
     - Meaning
   * - cand_req, cand_slot
     - u_seq, u_cand
     - held high until answered; asks for the descriptor of slot cand_slot
       of the newest started CU
   * - cand_rsp
     - u_cand, u_seq
     - one-cycle answer with cand_use_fwd, cand_use_bwd (both low for an
       invalid candidate), cand_mv_fwd and cand_mv_bwd (32 bits, x low)
   * - desc_valid and the descriptor
     - u_cand, u_cost
     - in the cycle of cand_rsp: tag, slot, valid, mode, use bits, vectors,
       rate R (20 bits), symmetric flag
   * - sym_done, sym_center
     - u_decide, u_cand
     - pulse after the compare of a symmetric step, with the center after it
   * - left_valid, left_use_fwd, left_use_bwd, left_mv_fwd, left_mv_bwd
     - u_decide, u_cand
     - pulse when a CU's partition is chosen, with its left-neighbor PU
       (section "Candidates" above)

A symmetric step's descriptor carries its point as the forward vector
whether or not the step is valid, because step 0's point starts the center.
sym_done pulses for every symmetric step, valid or not. A dual step uses the
same signals, with mode 6 and the symmetric flag set. The refinement keeps
its own best cost, separate from part 0's best and empty at the start of
every CU. A CU counts against the decision queue from its cu_start until its
second beat is transferred, and a slot's descriptor reaches the cost unit at
least four cycles before the slot's first prediction beat.

u_cand answers a symmetric step only after sym_done of the step before it in
the same CU, and SKIP_L or SKIP_MED only after left_valid of the previous CU
(unless the CU is a stripe start). The answer is otherwise due within three
cycles.

Predictions
~~~~~~~~~~~

For every slot, valid or not, the front end sends exactly ceil(256 / LANES)
beats to u_cost. Beat b holds the CU pixels of raster index LANES x b to
LANES x b + LANES - 1 (raster index 16y + x). Pixels past 255 in the last beat
are ignored, and so are the pixels of a direction that the slot does not use.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - From, to
     - Meaning
   * - pred_valid, pred_last
     - u_interp, u_cost
     - a beat, and the last beat of its slot
   * - pred_fwd, pred_bwd
     - u_interp, u_cost
     - LANES pixels of each direction, lowest byte first
   * - pred_use_fwd, pred_use_bwd
     - u_seq, u_cost
     - the slot's use bits, aligned with pred_valid
   * - src_rd_en, src_rd_addr, src_rd_data
     - u_cost, u_src
     - source read; the word of address 32 x tag + beat comes one cycle
       later
   * - src_release
     - u_cost, u_src
     - pulse with the tag after the last source read of a CU
   * - rec_release
     - u_cand, u_vec
     - pulse when u_cand has copied a record into its registers

The back end takes the descriptors in slot order, one for each slot, and
matches them with the slots' beats in order.

Latency
~~~~~~~

The symmetric loop sets the budget. From the last window read of a slot to the
end of its compare takes at most 16 cycles, split as 7 in the front end (bank
read, align, vertical filter, horizontal filter) and 7 in the back end
(bi-average and residual, Hadamard rows, columns and absolute values, block
sum, rate and part sums, compare). sym_done to cand_rsp takes at most 3 cycles
(offset, mirror scaling, or the second vector's scaling in a dual CU), and
cand_rsp to the first read of the next step at most 2. With 32-cycle slots the
next step's first read is due 51 cycles after the start of the step before,
which leaves about 4 cycles spare.

Sizes
-----

The plan estimated about 48,000 cells for the base. The first synthesis
counted 80,488 (run r01). Run r06 synthesized the frozen base RTL (commit
89eaad1) at each legal lane count with the same script and settings
(``make synth-lanes``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - LANES = 8
     - LANES = 7
     - LANES = 6
   * - u_interp_fwd, u_interp_bwd
     - 12,000 each
     - 21,600 and 21,556
     - 22,290 and 22,300
     - 22,327 and 22,304
   * - u_cost
     - 6,000
     - 10,032
     - 10,253
     - 10,241
   * - u_cand
     - 6,000
     - 8,565
     - 8,550
     - 8,552
   * - u_decide
     - 4,000
     - 4,651
     - 4,683
     - 4,685
   * - u_seq
     - 2,000
     - 2,469
     - 2,585
     - 2,579
   * - u_regs, u_vec, u_src, u_fetch_fwd, u_fetch_bwd, top
     - 5,000
     - 3,186
     - 3,231
     - 3,271
   * - total cells
     - 48,000
     - 72,059
     - 73,892
     - 73,959
   * - flops
     -
     - 16,334
     - 16,636
     - 16,620
   * - cell area (um2)
     -
     - 11,008
     - 11,256
     - 11,250

The interpolators set the size. Each keeps two sets of seven raw history rows
and a preload buffer (about 2,760 flops), and evaluates 15 vertical and 8
horizontal 8-tap filters a cycle. The ASAP7 flops have only an inverted
output, so many registers cost an inverter too. Fewer lanes do not shrink
the filters, which stay 8 wide, and 6 and 7 lanes come out about 2.5% larger
than 8, mostly in the interpolators (about 700 cells each). All three lie within 5% of each other, which is what synthesis settings
alone move, so LANES stays at the planned 8, which is also the nearest to the
planned size and gives the best throughput (512 cycles a CU). The planned
size is corrected to about 72,000 cells for the base. The dual-hypothesis
revision, synthesized by the same script, has 69,814 cells and 47 more
registers (run r07): the patch adds only registers and the factor's
selection, and the rest of the difference is synthesis reacting to a
different worst path. The specification's ceiling for the sign-off's size
check is 104,000 cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Purpose
     - Macro
     - Count
     - Size (um)
     - Use
   * - window banks
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - four a direction, one row read a cycle
   * - source buffer
     - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - two-port, two CU halves of 32 words, both ports on clk
   * - vector store
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - single port, a ring of 16 records of 8 beats

All three have 218 ps access and a typical view only, so the constraints
derate them by 10% instead of 5%, and figures that rest on them are
estimates. Each sits behind a wrapper (``imd_ram_bank``, ``imd_ram_src``,
``imd_ram_vec``, macro instance ``u_ram``). The kit's model of the register
file has the wrong pins and the 128 x 64 memory has none, so models/ holds
our own models of all three. A read returns the word one cycle after the
address, and the single-port memories hold their output while not read.

Clocks, resets and modes
------------------------

clk (909 ps) runs everything but the AHB slave, which runs on hclk (2.5 ns).
The two are asynchronous. The only crossings are the commit request and
acknowledge, each through a two-flop synchronizer, and the held parameter set,
which is stable while the request is up. Their paths are bounded by one core
period. The acknowledge flop resets only at a clk edge, so the core reset
masks it before its synchronizer, and the hclk side raises a new request only
while the synchronized acknowledge reads low. A stale acknowledge, from a
request that hresetn cut or from a stopped clk, is then never taken as the
answer to a new commit.

rst_n is asserted asynchronously and released through the two flops of
``imd_reset_sync``, the only flops with an asynchronous reset and the only
ones outside the scan chains. Every other core flop resets synchronously,
because ASAP7's scan flops have no asynchronous reset. hresetn is used
directly as a synchronous reset in the hclk domain, so an AHB transfer in
the first cycle after it is taken.

The modes are ``func`` and ``shift``. In shift mode both clock ports carry
the 10 ns scan clock and scan_en is 1. Full scan uses muxed scan flops in 16
chains: chains 0 to 14 on clk and chain 15 on hclk, so no chain crosses
between the trees (design review R14). Clock gates are ICG cells behind
``imd_icg``, whose test enable is scan_en. A gate's enable follows the valid
bit of its stage and is forced on during reset (design review R3).

Floorplan
---------

Utilization in this project is placed standard-cell area (taps in, fill and
decap out) over the core area less the macros. Sign-off's own utilisation
counts the macros too and reads higher, so the floorplan check reports both.

The first synthesis gave 11,382 um2 of cells (run r01). At 1.25 times that
for scan, repair buffers and the tree, 44% needed a core of 392.7 x 98.2 um at
4:1. The plan's 330 x 83 um would have put the synthesized cells at 55% and
the grown ones at 69%.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 70b941f on. The routed base of run r03 has
13,480 um2 of standard cells and taps (13,336 um2 without the taps), which
fill 44% of a core of 383.4 x 96.12 um (356 rows of 7,100 sites) less the
macros. With a 0.54 um margin the die is 384.48 x 97.2 um, and this outline,
the macro places and the pin positions are frozen for both revisions. Routed
in it, the base reads 43.9% by our definition and 53.4% by sign-off's. From
here on an RTL change needs a reason from a report, a review or a failing
test, and coverage is part of every CI run.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
   * - west end
     - AHB slave, register file, synchronizers, clock entry, scan ports
   * - forward group
     - banks F0 to F3 flush with the north edge in two facing pairs (F0
       MY, 20 um pin channel, F1 R0, then F2 MY, channel, F3 R0), forward
       fetch and interpolator below
   * - center
     - source buffer and vector store flush with the north edge, candidate
       generator, sequencer, cost and decision
   * - backward group
     - banks B0 to B3 mirrored, backward fetch and interpolator

Each group's 256 bits of bank data a cycle stay under its own banks. Only the
bank addresses, the fill data and the two predictions travel between a group
and the center. Pin channels are 20 um wide, so their rows are long enough
for taps (design review R9), and every macro keeps a 2 um halo.

Data input pins sit on the north edge over the center, wfill in the middle
and src and mvin on either side, on M5. The decision pins sit on the south
edge at the center, on M5. AHB, clocks, resets and scan pins sit on the west
edge, on M4. A script places every pin from the port lists alone, so both
revisions get the same positions. Signals route on M2 to M7.

Second revision
---------------

The base RTL in rtl/ stays frozen, so that make can always rebuild the signed
off base. The dual-hypothesis revision is a patch in eco/, which make applies
to a copy of the RTL (``make REVISION=dual``), and it has its own build folder
and sign-off configuration with the same limits. The copy is synthesized and
laid out in the base's frozen outline, with the same pins, pin order and
macro places. The sign-off's frozen table holds the pins, pin order and
outline against the routed base. The base reserves every register bit, record
bit and decision code that the patch uses, so the ports do not change.

Spare cells
-----------

From release 1.1 the base carries spare cells, so that a fix after its masks
are made needs metal and via layers only. The first such change is the
dual-hypothesis drop itself (section Metal-only change).

The mix is taken from the drop's cones. ``eco/derive_patch.py`` finds the
gate-level change between the two synthesized netlists, and its first form
(run r10) counted 47 new
registers (38 on clk, two of them behind u_cand's clock gates, and 9 on
hclk), 9 registers whose next state changes, two ports and 133 gates. By
function the gates are 53 inverters, 29 AO32, 13 OA332, 10 AO22, 6 AO332, 6
OAI22, 5 AND2, 4 OR2, one each of AND3, AND4, AND5, AO21, NOR2, OR3 and a
buffer. ``eco/cone_buffers.py`` counts what the routed dual revision (r07)
added on the same cones: 15 repair buffers and 6 hold buffers. A later fix
looks like a small one of these, so every type gets two to three times its
count, and every cluster also holds buffers and a hold delay cell.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Count
     - Contents
   * - general
     - 39
     - 2 scan flops on clk, 3 INVx1, INVx2, BUFx2, BUFx4, HB1xp67, NAND2,
       NOR2, AND2, OR2, AO22, AO32, OAI22, XOR2
   * - control
     - 10
     - 6 scan flops on clk, 8 INVx1, INVx2, 5 AO32, 3 OA332, 2 AO332, 2
       AO22, OAI22, AO21, AND2, AND3, AND4, AND5, OR2, OR3, NAND2, NOR3, 2
       BUFx2, BUFx4, 2 HB1xp67
   * - hclk
     - 4
     - 6 scan flops on hclk, 2 INVx1, 2 AO32, BUFx2, HB1xp67
   * - fast (SLVT)
     - 1
     - 20 scan flops on clk, 20 AO22, 3 NOR2, 3 OR2, 3 BUFx4, 2 INVx2

Each cluster also has its own TIELO. The control clusters sit at the centres
of u_cand (3), u_regs (3), u_seq, u_decide and u_cost (2) as global
placement leaves them, split by x, and the hclk clusters beside u_regs. The
general clusters sit on a 48 x 24 um grid over the free core, and more are
added at the logic cell farthest from a full cluster until none is farther
than 36 um (Manhattan). Placed, the farthest logic cell is 35.1 um from a
full cluster. The fast group sits at the loads of u_cand.dist_bwd, which are
the factor operand mux (design review R19).

A spare flop is a scan flop with its D tied low, a leaf of its own domain's
free-running tree, and stitched into a chain of its clock right behind the
nearest flop of that domain (hclk spares into chain 15), so that a change
moves only D and the output's loads (R17, R18). A register of a change that
sits behind a clock gate is mapped onto a free-running spare with a hold mux
on that gate's enable net. Every other input is tied to the cluster's TIELO,
and outputs are left without a net, which the sign-off's structure check
accepts with no entry.

The placement stage places the spares after global placement, legalizes them
with the rest and then holds them FIRM, with the gates dont_touch, through
repair, the trees, routing and fill. The flops are left without dont_touch,
because the tree builder must reach their clock pins. The base has 1,260
spare cells in 54 clusters (182 flops), 161.6 um2 of cells, 1.2% of the
placed area. Routed, release 1.1's base holds 87,007 placed cells and 13,587
um2, against 82,978 and 13,147 um2 in release 1.0, and fills 44.8% of the
core less the macros (43.4% before). Besides the spares, the growth lies in
hold buffers (611 against 399 um2), the clock tree (256 against 183 um2,
with 182 more sinks) and the sizing for the reserve and margin below.
``make SPARES=0`` builds release 1.0's
base in build/base_1.0, and its routed DEF and netlist equal those of run
r08.

Metal-only change
-----------------

``make REVISION=dual_metal layout`` delivers the drop on the routed base with
no new cell. The gate-level change comes from simulating both synthesized
netlists from the same random register, input and SRAM values (16,384
patterns). Every register, clock gate enable, SRAM input and output port
whose function differs gets the dual netlist's cone, copied back to the
first nets that the base already has and that the routed base still drives.
Nine registers change: u_cand.stage1_negate and the mode bits of the four
descriptor entries in u_cost. Two ports change: the ID's revision byte moves
from hrdata[24] to hrdata[25].

The factor operand is written by hand, because a copied cone would hold the
whole multiplier. u_cand.dist_bwd feeds only the operand mux, so a spare AO22
goes between each of its eight flops and their loads and selects dist_fwd2
instead. The product is taken only in steps 3, 4 and 5, and bit 1 of the step
tells step 3 from step 5, so the select is dual and param_step[1] alone: an
AND2 and a NAND2 on dual and an inverted param_step[1]. dual and dist_fwd2
sit on fast-group flops, and dual reaches the rest of the change through a
buffer of its own. With the RTL's full step decode and dual on a distant
flop, this path missed setup by 152 ps (run r10). The base keeps room for
the select: from release 1.1 its repair after the trees and on global routes
holds a 50 ps reserve on the factor registers and a 15 ps margin on every
path, for the load that a later change adds to existing nets. Release 1.0's
base is built without either.

The sign-off pairs a register by the name of its output net and takes that
net as the register's value, while a spare flop has only an inverted output.
Each spare that becomes a register therefore stores the complement, with an
inverter ahead of D where the copied cone does not end in one, and readers
that want the complement share one inverter. A changed output port keeps
its output buffer and only the buffer's input moves: the ID decode moves
from hrdata[24]'s buffer to hrdata[25]'s, and hrdata[24]'s buffer takes the
tie-low net that hrdata[25]'s read. A base net or new register whose new
readers lie far from it, summed over them, drives them through a spare
buffer beside it. Before any of this is mapped, the derivation simulates the
whole change against the dual netlist and stops if any of its 17,404
registers, clock gate enables, SRAM inputs and outputs disagrees.

``eco/map_patch.py`` puts each cell of the change on the nearest free spare
of its function, the fast group first, then registers, then gates. It writes
the layout changes as Tcl data, the same change applied to the base's
synthesized netlist (files.synth of the sign-off configuration), and a report
of the spares used. ``flow/eco_metal.tcl`` lets the used spares go of
dont_touch, reconnects them, names each output after the register or net
that it now is, destroys the wires of every touched net and routes them again
on M2 to M7. No cell is added, removed, moved or resized.

Release 1.2: power and area recovery
------------------------------------

Four engines share the encoder, so the block's cell power counts four times.
Release 1.2 lays the base out again, and both dual revisions on it, without a
change of function, outline, pins or the metal-only path. One make variable,
``RELEASE`` (1.0, 1.1 or 1.2), selects a release's sources, patches, flow
settings and build folders: the newest is built in build/, release 1.1 in
build/release_1.1 and release 1.0 in build/base_1.0 and build/release_1.0.
rtl/ and the dual patch stay as released, and ``make rebuild-released``
rebuilds r08's and r12's bases, r13's metal-only revision and r07's dual
revision and compares their netlists, DEF and GDS with the digests recorded
from those runs (design review R21). GDS files are written without time
stamps from release 1.2 on; the release runs' GDS digests leave the time
stamps out.

Where the power goes. The census (run r15, ``make power-census``) splits the
sign-off's power on the workload at TT. The sign-off's macro figure holds
the SRAM views' own power from their Liberty files (34.1 mW) and adds the
limits' assumed 4 mW for each window bank and 2 mW for each other SRAM
(36 mW), 70.1 mW in all, which does not move with the design; release 1.2 is
judged on the rest, the cells' part (32.8 mW in r12's base). Registers take
13.7 mW of it, the clock tree 6.8, logic 8.8, repair buffers 2.8 and hold
buffers 0.5. 5,824 of the 7,656 hold buffers protect scan inputs, whose hold
is timed in both modes, because the chains were stitched by place before the
tree existed and a hop joined flops behind different gates. 330 protect SRAM
inputs, whose data paths already take 58.6 ps on average against the views'
50 ps hold.

Flow changes, each at its cause:

- Scan order. Once the tree stands, each chain keeps its flops, its first and
  its last, and the flops of one leaf net follow each other
  (``flow/scan_order.tcl``). Hops that change leaf fall from 9,444 to 1,971
  in the base of r17, and with them the scan-in hold buffers.
- Hold delay cells. Hold repair may use the kit's HB delay cells, which setup
  and slew repair still may not.
- Tree cells. The tree's buffers are RVT (trunk and root stay LVT): 0.55 mW
  less on the workload at the same skew, in trial layouts. Coarser sink
  clusters (32, 40 and 48 sinks, 30 and 60 um) and a list without the 16x
  buffer moved the tree's power by -0.4 to +0.2 mW, none better than RVT
  alone, and were left.
- SRAM clocks. Each SRAM is clocked one tree level above the leaf nearest its
  clock pin, with its buffer at the pin. Their inputs have 346 ps or more of
  setup slack at SS and their read paths 500 ps, so the inputs' hold gains
  at no risk, though the census shows that this class was small (design
  review R23).
- Sizing on slack. ``repair_timing -recover_power`` after the tree's repair
  or after the repair on global routes, with the spares under dont_touch,
  changed the trial layouts' power by 0 and +0.06 mW: the setup repair
  already sizes every cell for area where paths meet, and swaps thresholds
  (13,252 threshold changes in one run). On the routed database it changes
  nothing. It is left out. Pricing the repairs by the workload's power
  (the router's power test on a VCD of the ports, with slack spent on power)
  gave a larger tree (1,382 buffers against 960) and 1 mW more in a trial,
  and was left out too; so were smaller leaf and root cells for the tree
  (1,498 buffers and 0.7 mW more with 4x to 8x leaf drivers, 0.3 mW more
  with a 12x root for each gate's branch; power estimates of trial layouts on
  the same activity).
- Threshold recovery. Once routed and extracted, the setup repair's SLVT
  cells mostly sit on paths with slack again. The finish swaps each such
  logic cell to LVT, same size and outline, so that no wire moves, where
  every path through it keeps the 15 ps margin and 5 ps more for the fill
  and the final extraction, and takes back any swap that breaks that
  (``flow/vt_recovery.tcl``). It leaves out the tree, the registers, the
  spares, the cones of the factor registers' inputs and the cones of the
  base pins that the metal-only change reads or moves, which
  ``eco/derive_patch.py --taps`` derives from the two synthesized netlists on
  the routed base before the finish. A recovery that also took LVT to RVT,
  or that kept only the factor registers' cones, left the metal-only change
  48 to 120 ps short at SS on the reset and factor paths that it lengthens;
  with the cones kept and SLVT to LVT alone it meets timing.

RTL clock gating. The census's free-running quiet registers (run r15) get
16 more gates, as ``eco/power_gating.patch``, which the Makefile applies to a
copy of rtl/ in the release's build folder, the dual change on top of it
(design review R21). Each gate is enable-style: its registers keep their own
load condition, so a gate that opens more often than it must changes no
value, and no combinational isolation is added (design review R24). The
patch's header names the census line of each gate: the sequencer's window
buffer (256 flops, the largest line), the source and vector stage
registers, and the candidate generator's and decider's held vectors. The
rest of the quiet free-running registers, 1,193 flops that toggle in under
10% of cycles (1.48 mW with their flops' own power, in the census of the
gated base), among them the interpolators' column and lane phases (105 and
40 flops each) and the register block's parameters, are not gated in this
release and stay open.

The metal-only change on the new base. The gated base's drop cones, as
synthesis maps them, hold four gates whose function no spare master has
(OA222, OA331, OAI21, AO222). The derivation rewrites them into masters of
the mix with the unused inputs on the cluster's tie-low (an OA332 for
OA222 and OA331, an OAI22 for OAI21, an AO22 and an AO32 for AO222), inside
its own simulated check of every register, gate enable, macro pin and port.
From release 1.2 the factor select's fast gates take no reach buffer: on
the gated base a BUFx4 before the select cost 70 ps of the factor path's
50 ps reserve, and the driver's longer wire costs less.

Margins that stay, with their reason: the 10 ps hold margin at the tree and
on global routes (the route and the metal-only change's reroute move hold by
a few ps; the release 1.1 base signed off at +7.0 ps with it), the 15 ps setup
margin on every path and the 50 ps reserve on the factor registers, both for
the metal-only change (design review R19). The 27 ps setup uncertainty is the
specification's.

Spares keep their masters (design review R25): the spare gates are under
dont_touch through every repair, and the spare flops, which the tree builder
must be free to reach, meet no timing path (D tied low), so no repair sizes
them. ``make spare-census`` compares the spares of the routed base and of the
metal-only revision, by cluster kind, master and flavour, with the mix in
``flow/config.tcl`` and the clusters placed, and fails on any difference.

Release 1.3: a 1.25 GHz speed grade
-----------------------------------

A second encoder SoC, for 50-frame markets, carries three engines instead of
four. Each engine then takes a third of the CTU rows, 7680 x 4320 x 50 / 3 =
553 Mpixel/s, which at half a pixel a cycle plus 10% for CU-boundary bubbles
needs 1.217 GHz. Release 1.3 adds a speed grade at 1.25 GHz (800 ps) at the
specification's corner (SS, 0.63 V, 100 C, 5% OCV, 27 ps setup and 8 ps hold
uncertainty, hold also at FF), in release 1.0's outline, pins and pin order,
so that the new SoC reuses the block's slot and abstract. The fabric clock
stays at 400 MHz and scan shift at 100 MHz. Release 1.2's three revisions
and the older releases stay as they were and rebuild bit for bit.

Names. Two revisions are new, both on release 1.2's sources (rtl/ with
eco/power_gating.patch, and for the dual grade eco/dual_hypothesis.patch on
top): ``fast``, the base at 1.25 GHz, and ``dual_fast``, the dual revision
laid out afresh at 1.25 GHz, built by ``make REVISION=fast`` and ``make
REVISION=dual_fast`` in build/fast and build/dual_fast. Their sign-off
configurations, signoff/mataura_imd_fast.toml and
signoff/mataura_imd_dual_fast.toml, include the grade's limits,
signoff/mataura_imd_fast.limits.toml. The grade's functional constraints are
constraints/func_fast.sdc: the 1.1 GHz grade's with the core period and the
crossings' bound at 800 ps. Both grade revisions carry the base's spare
plan, so that a later fix can be made in metal alone. The ID register is the
RTL's, so the grade reads as the base (revision byte 1) or the dual revision
(2); the grade is told apart by its part number, not by the register map.

Budgets. The neighbours' launch and the top-level wires do not get faster
with our clock, so the port budgets keep their absolute values: 350 ps
outside the block for vectors and source pixels, 450 ps for window fill and
the scan ports in func mode, 400 ps for the decision, 1.1 ns on hclk for AHB.
Inside the block that leaves 450, 350 and 400 ps of the 800 ps period.
Setup uncertainty and 5% OCV take about 65 ps, so an internal path must
reach its capture register in about 735 ps at SS, about 12% less than the
840 ps of release 1.1's deepest paths. Crossings and asynchronous inputs are
bounded by one core period, 0.8 ns.

Margins. The 15 ps repair margin stays on every path, because the spares
are kept for metal fixes, but it covers a fix that only adds load (the dual
drop took 11 ps from the sequencer's CU start into u_cand's medians in
release 1.2). A fix that inserts a gate costs far more: 64 ps for the factor
select, 70 ps for a reach buffer in the metal-only trials of release 1.2.
The factor registers' 50 ps reserve is not kept in this grade: it served
one planned change, the dual drop made in metal on the base, and the
grade's dual revision is laid out afresh instead, so the reserve would
only cost the grade upsizing and SLVT on u_cand's factor path. Where a later
metal fix can still insert a gate is measured instead: ``make
register-slack`` counts the register inputs of u_cand, u_seq, u_regs and
u_decide by setup slack at SS on the routed layout, and the hand-off note
gives the counts (design review R28). The 10 ps hold margin and the 5 ps
guard of the threshold recovery stay as in release 1.2.

Timing work, cheapest first. The flow goes first: the setup repair's
sizing and threshold choice (SLVT up to the specification's 35% of cells),
then placement guided by named paths, then RTL. RTL changes come only
where placed timing at SS names a path that the flow cannot close, as a
patch of its own in eco/ on release 1.2's sources with the dual change on
top. A pipeline register may go into a stage of the latency table or into
the candidate generator's scaling, as long as the table stays within 16
cycles and a CU within 512 cycles, and the symmetric loop keeps one rule:
the next symmetric step's first read at or before cycle 51 of the previous
step's slot. Counted with the units' interface bounds (up to 3 cycles from
the compare to the candidate and 2 more to the first read), the loop has 2
spare cycles, so the table and the scaling together may take at most 2 added
cycles (design review R26). The deep paths of the earlier layouts are the
interpolators' vertical carry into the sample codes, u_cand's factor path
and the sequencer's CU start into u_cand's medians.

What the first layout showed (run r19). Release 1.2's flow and RTL, at
800 ps, close both grade revisions without a further fix. Before the tree
stage's repair, 894 endpoints of the base fail at SS (WNS -88.7 ps, TNS
-16.0 ns) and 994 of the dual revision (WNS -144.6 ps, TNS -23.4 ns): the
interpolators' sums and vertical carry, u_cand's scaling, held vectors and
direct factors, the CU start into u_cand's medians, the cost unit's lanes,
the decider's part gates' enables, and two port inputs into u_vec. Logic
depth is 12 to 26 cells, and the cells take 96 to 100% of each class's delay,
so the cure is the cells' drive and threshold, which the flow's repair
chooses. After its repair the tree stage meets the 15 ps margin in both,
and after routing, the threshold recovery and extraction the sign-off reads
+17.7 ps (base) and +15.4 ps (dual) at SS, with SLVT at 5.3% and 5.9% of
cells. No placement guidance and no RTL change was needed, so no pipeline
stage is added: the symmetric loop and the latency table are release 1.2's,
and a CU takes 512 cycles.

Power. Release 1.2's clock gating, RVT tree, early SRAM clocks, scan order
and threshold recovery carry over. The grade's cells' power on the workload
at TT must not exceed release 1.1's figure for the same revision scaled to
the clock, so that speed is not bought with unbounded upsizing and SLVT:
32.84 x 1.25 / 1.1 = 37.3 mW for the base, which the grade's limits hold, and
28.71 x 1.25 / 1.1 = 32.6 mW for the dual revision, which its configuration
bounds again (design review R29). The SRAMs' assumed power scales with the
clock too (the limits' 4.55 and 2.28 mW a macro).

Release 1.4: a derivative in a 2:1 outline
------------------------------------------

A contribution encoder for 8K at 30 frames per second carries two engines.
Each takes half the CTU rows, 7680 x 4320 x 30 / 2 = 498 Mpixel/s, the
broadcast encoder's rate, so the derivative keeps the 1.1 GHz clock at the
specification's corners, OCV and uncertainty, the 400 MHz fabric clock,
100 MHz scan shift and the port budgets. What changes is the slot: an
outline of about 2:1 with a neighbour on every side, the reference cache to
the north, the motion estimator to the west, the reconstruction pipeline to
the east, and the fabric and test access to the south. Release 1.4 is
release 1.2's function in that outline, with its own pin plan, floorplan,
grid, tree, scan order, spare placement and abstract. Every earlier revision
stays as it was and rebuilds bit for bit.

Names. The level stays mataura_imd. Two revisions are new, both on release
1.2's sources (rtl/ with eco/power_gating.patch, and eco/dual_hypothesis.patch
on top for the dual revision), so function, register map and ID are release
1.2's and no RTL changes: ``contrib``, the base with the spare plan, and
``dual_contrib``, the dual revision laid out afresh with the spare plan,
built by ``make REVISION=contrib`` and ``make REVISION=dual_contrib`` in
build/contrib and build/dual_contrib. Their sign-off configurations,
signoff/mataura_imd_contrib.toml and signoff/mataura_imd_dual_contrib.toml,
include the derivative's limits, signoff/mataura_imd_contrib.limits.toml.
The flow selects the slot's settings by one variable (``slot`` in
flow/config.tcl, set from the revision by make); the released revisions keep
their settings.

Outline. The slot keeps the area of release 1.0's die, at most 37,372 um2,
so the same cells sit at the same 44%. On the row and site grid with the
0.54 um margin, 2:1 gives a die of 273.51 x 136.62 um (a core of 5,045 sites
by 502 rows, 37,367 um2), which the derivative's limits hold by its width and
height as well as its area. The pin positions are set at the derivative
base's first placement and frozen at its first layout that global-routes
without overflow at the pin entries and meets the port budgets after the
tree stage. From then on the kept abstract in views/contrib holds them for
the base (its rebuilt views are compared with it), the dual configuration
freezes pins, pin order and outline against the derivative base's routed
layout, and the two abstracts must be equal (design review R30). A later pin
move needs a reason from a report and a new abstract for the SoC.

========== ============================================================ =====
Edge       Interfaces                                                   Layer
========== ============================================================ =====
north      window fill: wfill_valid, wfill_data[127:0], wfill_ready      M5
west       source pixels and vectors: src_*, mvin_*                      M4
east       decision: dec_valid, dec_data[95:0], dec_ready                M4
south      clk, hclk, rst_n, AHB-Lite (hresetn and the h* ports),         M5
           scan_en, scan_in[15:0], scan_out[15:0]
========== ============================================================ =====

Each interface's pins are contiguous and in bit order, and the pin script
places them from the port lists and this table alone. The fill row is
centred on the north edge at a 0.24 um pitch; the source and vector rows
(in that order from the south) and the decision row are centred at 36% of
the die's height on their short edges, in the band below the banks, at a
0.384 um pitch; on the south edge clk stands at the middle, scan and rst_n
to its west, hclk and the AHB ports to its east, at 0.24 um.

First floorplan. The rule of release 1.0 carries over: each group's 256 bits
of bank data a cycle stay under its own banks, and only bank addresses, fill
data and the two 8-pixel predictions travel between a group and the rest.
The taller die lets the units stack in bands instead of one row.

============= =========================================================
Region        Contents
============= =========================================================
north-west    banks F0 to F3 flush with the north and west edges in two
              facing pairs with 20 um pin channels, forward fetch and
              interpolator in the band below
north-east    banks B0 to B3 mirrored, backward fetch and interpolator
              below
north middle  fill pins above the fill registers, between the two groups
              (a 50 um gap)
south-west    source buffer and vector store 16 um into the core beside
              the source and vector pins, pins facing east; u_src and
              u_vec
south middle  u_cand, u_seq, u_cost and u_decide together below both
              interpolators' outputs; u_regs and the synchronizers beside
              the AHB pins and the clock entry
south-east    u_decide's output queue beside the decision pins
============= =========================================================

The symmetric loop (u_decide's compare into u_cand's medians), the CU start
(u_seq into u_cand) and the cost unit's sums into the decider's gate enables
are the deepest paths between units, at 12 to 26 cells and within 20 to
45 ps at 909 ps before repair, and a repeated wire costs about 0.6 to
0.8 ps/um at SS. Those four units therefore stay together, and only the
output queue, whose beats leave a register, sits at the east edge. The
source and vector stores are read through registers, so their distance from
u_cand costs a register hop only (design review R32). The units are placed
by the timing-driven placer without fences; the floorplan fixes macros and
pins only, and the placement is judged by the congestion map, the worst
paths and the layout picture.

Tree and grid. From the middle of the south edge the farthest register is
about 273 um of Manhattan wire away, against about 433 um from the west pin
of the 4:1 die, so we expect less insertion (release 1.2's base: 392 ps mean
at SS) and less tree power. The trunk's repeaters rise from the pin to the
centre of the die, and the tree spreads from there. The port registers now
sit on four edges, up to the die's width apart, and their spread is still
held to 5% of the period. Scan chains take the flops in bands from east to
west, run north along a band's west half and back south along its east
half, so that both ends lie by the scan pins on the south edge, and are
ordered along the tree's leaves as in release 1.2. The grid keeps its
layers and pitch, with the M7 straps as the supply pins and macro grids
joining the SRAMs' M4 supply pins; the static IR limit stays 3% a rail.

Power. A shorter tree and shorter group-to-centre wires must not cost power.
The derivative's cells' power on the workload at TT is held to release 1.2's
figure for the same layout content in the 4:1 outline: for the base 30.013
mW, so at most 30.02 mW, which the derivative's limits hold. Release 1.2's
relaid dual revision took 27.28 mW without spares, and the spare plan costs
0.23 mW in release 1.2's base, so the derivative's dual revision, which
carries the spares, is held to at most 27.52 mW by its configuration as a
second bound on the limits' figure (design review R31).

What the first layout showed (run r23). The first floorplan was kept: no
pin entry is congested, the four centre units stay together, and the loop
into u_cand's medians and the CU start are better than in the 4:1 outline
before the tree's repair (-7.8 ps and met, against -19.1 and -19.7 ps), with
1 to 3% wire in every class; the worst endpoints are inside the
interpolators, where logic depth and the tree's skew set them. Insertion
fell as expected (326 ps mean at SS against 392), but the tree's power did
not: with the tree builder's own clusters it made 780 leaf buffers for
16,381 registers, as in the 4:1 outline, and the leaves, not the way from
the pin, set the tree's power, so the cells took 30.18 mW against the bound
of 30.02. The derivative's tree therefore uses leaf clusters of up to 64
registers within 60 um, which the tree stage's trials chose among eight:
14% fewer leaf buffers, the tree at 5.24 mW and the cells at 29.33 mW in
the sign-off (r24), with the registers' clock slew at 40 ps at TT.

Targets. Both derivative revisions reach SIGNOFF PASS in both modes against
the derivative's limits with the release bars: setup at SS and hold at FF,
shift, port budgets and port-register skew, IR drop, SLVT share, DRC, the
die's width, height and area, cycles per CU, coverage, mutants, full scan,
the spare plan's mix and coverage distance, equivalence of the routed
netlists, and the hand-off views at SS, TT and FF in both modes. The run
records compare the derivative's base with release 1.2's base figure by
figure: wire length, insertion and skew, tree power, repair and hold
buffers, cells' power by group and the congestion peak. A target missed by
three well-founded attempts is listed with its best figure and cause.

Release 1.5: the window banks in 32-bit macros
----------------------------------------------

A second four-engine broadcast SoC builds its memories from the kit's
7-track family, which has no 256x64 single-port macro; its 256-word macro is
fakeram7_256x32 (8.36 x 42 um, 218 ps access, a typical view only, 75
signal pins on M4 along one long side). The SoC reuses the broadcast SoC's
slot, so release 1.5 keeps release 1.2's function, clocks, corners, port
budgets, outline (384.48 x 97.2 um), pins and pin order, and changes only the
window banks and what their layout calls for. Every earlier revision stays
as it was and rebuilds bit for bit.

Names. Two revisions are new: ``narrow``, release 1.2's base with the spare
plan, and ``dual_narrow``, the dual revision laid out afresh with the spare
plan, built by ``make REVISION=narrow`` and ``make REVISION=dual_narrow`` in
build/narrow and build/dual_narrow. Their configurations,
signoff/mataura_imd_narrow.toml and signoff/mataura_imd_dual_narrow.toml,
include the derivative's limits, signoff/mataura_imd_narrow.limits.toml, and
freeze pins, pin order and outline against release 1.0's routed base; both
abstracts must equal release 1.0's (check-lef-pair). The flow selects the
memory set by one variable (``memory`` in flow/config.tcl, set from the
revision by make).

RTL. Each logical bank stays 256 words of 64 bits at one address, so u_fetch,
its aligner, the read and fill schedules and the symmetric loop do not
change. The bank wrapper holds two fakeram7_256x32 with the same address,
select and write, the low four pixels of a word in ``u_ram_lo`` and the high
four in ``u_ram_hi``: eco/narrow_banks.patch, applied after
eco/power_gating.patch (and before eco/dual_hypothesis.patch for the dual
revision) in a copy of rtl/ kept apart in build/narrow_src. The register map
and ID stay release 1.2's. models/fakeram7_256x32.v is the macro's
simulation model. fakeram7_256x256 was set aside because a 23-pixel
footprint at an arbitrary column then spans two words in most rows, and
eight independent 4-pixel banks a direction because they change the aligner
and the bank addressing for no gain.

========================================================== ================= ==================
Figure                                                     Release 1.2       Release 1.5
========================================================== ================= ==================
Window macros                                              8 x 16.72 x 42 um 16 x 8.36 x 42 um
Window macro area                                          5,618 um2         5,618 um2
Macros in all                                              10                18
Signal pins a window macro                                 139               75
Timed SRAM inputs of the window banks                      592               672
SRAM clock pins (the source buffer has two)                11                19
Pin channels a direction                                   2, between banks  4, inside a bank
========================================================== ================= ==================

Constraints and layout find the SRAMs by query on the macros present: the
10% derate of the typical-only views applies to the library cells of every
memory instance, and the macro placement, the SRAM clock buffers, the
orientation rule and the floorplan check key each window macro by
direction, bank and half (design review R35).

Floorplan. The strips stay where release 1.2 has them: forward banks in the
north-west, backward banks in the north-east, the source buffer, vector
store and fill pins in the north middle, each interpolator below its banks,
the centre units in the middle band. The two macros of a bank face each
other across one pin channel, the low half turned (MY in the forward group,
R0 in the mirrored backward group), so the channel carries the bank's
address, select, write and fill data to both and holds its 64-bit read
register. Channels are 12 um, since each carries about half the pins of
release 1.2's: a group is 8 x 8.36 + 4 x 12 + 3 x 4 = 127 um, which leaves
about 106 um in the middle for the two stores and the fill pins' registers.
The grid script places a tap in every channel row piece that the flow's
tapping left bare, and the floorplan check counts one in each (design
review R34). The aligner gathers its 256 bits from read registers in four
channels whose centres span about 98 um, against two channels 57 um apart;
that path is the one to watch at placement (design review R36).

Power, grid and tree. Each fakeram7_256x32 is assumed at 2 mW on top of its
view, as the derivative's limits state, and the SRAMs' view power rises to
about 59 mW on the workload because each macro carries its own clock and
access energy. The static IR limit stays 3% a rail, with macro grids on all
18 macros' M4 supply pins. The SRAMs stay clocked one tree level early, with
one early buffer between the two clock pins of a bank in its channel. The
cells must cost no more than release 1.2's base: at most 30.02 mW on the
workload at TT for ``narrow`` (the limits) and 27.52 mW for ``dual_narrow``
(its configuration, as for release 1.4).

What the first layout showed (run r26). With release 1.2's flow unchanged
the first layout met every sign-off check but the cells' power: 30.43 mW
against 30.02, with the tree 0.27 mW, the registers 0.09 and the logic
0.15 mW above release 1.2's base. 0.11 mW of the tree is the eight more SRAM
clock pins; the rest follows the wires, 2.9% longer than the base's. The
flow's tapping already tapped every channel row piece, and the aligner path
came out better than the base's, not worse. Release 1.4's leaf clusters,
which the plan counted on, made 30% more leaf buffers in this outline and
cost more. The derivative therefore places denser (a target density of
0.62 against 0.55), which shortens the wires and lets the tree's clusters of
up to 64 registers within 120 um pay, and keeps no setup reserve on the
factor registers, since its dual revision is laid out afresh (run r27).

Targets. Both revisions reach SIGNOFF PASS in both modes against the
derivative's limits with the release bars and the frozen check against
release 1.0: setup at SS and hold at FF, shift, port budgets and
port-register skew, IR drop, SLVT share, DRC, cycles per CU, coverage,
mutants, full scan, the spare plan's mix and coverage distance, equivalence
of the routed netlists, and the hand-off views at SS, TT and FF in both
modes. The run records compare ``narrow`` with release 1.2's base figure by
figure: channel pin-entry congestion, SRAM read and aligner slack at SS,
hold buffers by the pin they protect, wire length, insertion and skew, tree
power, cells' power by group, the SRAMs' estimated power and the IR drop.

Power grid
----------

The grid has M1 and M2 rails, straps on M5 (5.4 um pitch), M6 (5.4 um) and
M7 (10.8 um), and macro grids that join the SRAMs' M4 supply pins to the M5
straps. The M7 straps are the supply pins, which the top level joins from M8
(design review R6). The static IR limit is 3% a rail, with 4 mW for each
window bank and 2 mW for each other SRAM.

Verification
------------

The Python reference model (model/imd_model.py) follows the Algorithm section
and the interface. model/gen_cases.py writes the stimulus and expected
decision beats of each case into tests/cases/. Word 6 of a case's meta.hex
gives the LANES that its decisions are for, and word 8 the revision (2 for the
dual-hypothesis cases, 0 for cases that both revisions decide alike). The dual
cases (dual_workload, dual_pictures and dual_edges) set ENABLE[8] and the
forward-only bit, and the cases workload_lanes6, workload_lanes7,
pictures_lanes6 and pictures_lanes7 decide the stimulus of workload and
pictures at 6 and 7 lanes. The self-checking testbench (tb/) was written from
this specification, apart from the RTL. It compares every decision beat and
register read, and one of its runs is the sustained workload, which prints
``FIGURE cycles_per_cu`` and gives the activity for power. Own scripts cover
what sign-off does not: the scan shift simulation through every chain, the
four-state check that no control output is unknown after reset, the SLVT
share, the floorplan rules and the lane check (design review R1). For release
1.1 they also count the scan flops on and off the chains of each routed
netlist (``make scan-census``), list the GDS layers that the metal-only change
alters (``make gds-diff``), and simulate the derived change against the dual
netlist before it is mapped (``make eco-patch``). Each has a twin on a spoiled
input that must fail.

Release 1.6: the dual drop on the 32-bit-bank derivative, in metal only
-----------------------------------------------------------------------

The second broadcast SoC approved the low-delay profile after ``narrow``'s
masks were made, so the dual-hypothesis drop goes onto ``narrow`` in metal
and via layers only, as it went onto release 1.1's base. ``narrow``'s cells,
fill, taps, outline and pins stay as released (run r27, flow d86e821, views
at ac74990); the function is ``dual_narrow``'s, which stays the SoC's
fallback.

Names. ``dual_narrow_metal``, built in build/dual_narrow_metal by ``make
REVISION=dual_narrow_metal``, signed off by
signoff/mataura_imd_dual_narrow_metal.toml, which includes the derivative's
limits and freezes base layers, pins, pin order and outline against
``narrow``'s routed DEF. Its abstract must equal release 1.0's, and its views
go to views/dual_narrow_metal.

The base pinned first. The digests of ``narrow``'s and ``dual_narrow``'s
synthesized netlists and routed DEF, GDS and netlist, from a build at the
release commit, join runs/released.sha256 and ``make rebuild-released``; the
metal-only rules refuse to map onto a ``narrow`` whose files differ (design
review R40).

Make rules. The metal-only rules and every per-revision setting that named
``dual_metal``, ``base`` or ``dual`` become one table, keyed by the base,
the dual revision, the memory set and the base's release run, and release
1.2's ``dual_metal`` must still rebuild bit for bit (R37).

The change. Release 1.1's: 47 registers (36 in u_regs, 27 on the core clock
and 9 on the fabric clock; 11 in u_cand), the select on u_cand's factor
operand, the ID's revision byte, and d_fwd2 wired to u_cand. It is derived
by eco/derive_patch.py from the two synthesized netlists, put onto
``narrow``'s spares (1,257 cells and their ties in 57 clusters: 42 general,
10 control, 4 fabric-clock, 1 fast group beside the factor operand mux) by
eco/map_patch.py with release 1.2's rule (no reach buffer ahead of the fast
group's gates), and applied by flow/eco_metal.tcl.

Hazards and how they are measured. ``narrow`` kept no setup reserve at the
factor registers and did not keep the change's cones out of its threshold
recovery. The first measurement therefore times, on ``narrow``'s routed
database at SS and FF, every tap pin, the factor registers' inputs and the
paths they launch, the new registers' inputs once mapped, and the select's
start points (param_step[1], dist_bwd, cur_tag), with each pin's distance to
the spare clusters and the hold cells within reach (``make tap-table``,
R38). The first mapping is laid out and signed off once, however it fails.

Closure in metal, if needed. Each attempt acts on the worst start point
found and is judged at SS and FF on extracted parasitics before the next: the
mapping itself (nearest spares, the select's fan-out split, free layers); an
early copy of a late-launching register on a fast-group flop, its
equivalence argued and accepted by the sign-off's rtl check; and a clock pin
moved from one leaf net to another only within the measured hold slack of
every load in both modes, scan hops included, routed on the changed branch
only (R39). If the change still misses after these, the miss is listed and
``dual_narrow`` is the SoC's path.

Targets. SIGNOFF PASS in both modes against the derivative's limits with the
release bars: frozen, setup at SS, hold at FF, shift, port budgets and
port-register skew, IR drop, DRC, 512 cycles a CU on the dual workload,
coverage and mutants on the dual RTL, and the cells' power at most 30.02 mW
on the dual workload at TT. The own steps are release 1.2's metal-only
revision's and the clock report; the project's own equivalence of the
routed netlist is run and an undecided result listed.

Build and CI. CI keeps the model tests, the function checks of the base and
dual RTL, and each family's base placement with its floorplan check,
spoiled case and early run, in lanes with their own build folders and
pinned threads, and aims at 20 minutes on an idle machine. Every routed
layout moves to ``make signoff``, whose families run side by side in their
own build folders, each metal-only revision after its base in its lane, and
the sign-off command one revision at a time (R41).

Release 1.7: the AVS2 derivations and the commit handshake in every revision
-----------------------------------------------------------------------------

Two faults of the RTL sit in every revision: the scaled vectors were not
AVS2's (section "Vector scaling", design review R42), and the commit
handshake had no defined state after reset (section "Clocks, resets and
modes", R43). Both are mended in rtl/ and in the dual patch, so every
revision is laid out again from its synthesis in the frozen outline and
pins: ``base``, ``dual``, ``fast``, ``dual_fast``, ``contrib``,
``dual_contrib``, ``narrow`` and ``dual_narrow``. The metal-only revisions
keep their meaning, the dual drop in metal and via layers on the masks of
their base, so ``dual_metal`` and ``dual_narrow_metal`` are derived again on
the new ``base`` and ``narrow``. The metal-only rules check these bases
against release 1.7's run (r31), and the layouts of the earlier release runs
rebuild from the sources before the repair, at commit f3b955a.

The repair adds no stage to the symmetric loop and no cycle to a CU. The
scaler's rounding term is registered beside its partial products, and
recip(d_col) - 1 comes from the reciprocal register that direct already
reads. The limits stand as they are, and every revision is signed off again
against them.
