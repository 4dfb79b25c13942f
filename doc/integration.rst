Mataura-IMD integration notes
=============================

These notes are for the team that places four Mataura-IMD engines in the
encoder. The ports and registers are specified in the interface document
(Mataura-IMD interface), and the plan (Mataura-IMD plan) explains the design.

Picture split between engines
-----------------------------

Each engine must take a contiguous quarter of the CTU rows, coded as its own
slice. The skip and direct candidates use the top and top-right neighbors,
and with every fourth CTU row on one engine the first stripe of a CTU row
would wait for another engine's last stripe of the row above. The engines
would then idle about two thirds of the time (design review S1). With its own
slice an engine never waits for another, and the motion estimator clears the
neighbor flags of a record on the slice's first row.

With 64-row CTUs a quarter of a 4,320-row picture is 17 CTU rows, or 68
stripes of 480 CUs once the picture is padded to 4,352 rows. At 60 frames a
second and 1.1 GHz this leaves 561.7 cycles a CU, including the whole-window
load at each stripe start (about 2 cycles a CU).

The 1.25 GHz grade of release 1.3 (``fast`` and ``dual_fast``) serves an
encoder of three engines at 50 frames a second: each engine takes a third of
the CTU rows, which at 1.25 GHz leaves about 564 cycles a CU against the
block's 512. Its clk runs at 800 ps, the rst_n bound and the clk/hclk
crossings are one period of 800 ps, and the port budgets outside the block
keep the values of the table below. Its views are in views/fast and
views/dual_fast, with the same abstract as every other revision (Mataura-IMD
hand-off, section "The 1.25 GHz grade"). The Liberty model is optimistic on
rst_n in the same way as described below, so the top keeps its own 800 ps
bound on the path to the rst_n pin.

The derivative of release 1.4 (``contrib`` and ``dual_contrib``) serves a
contribution encoder of two engines at 30 frames a second: each engine
takes a contiguous half of the CTU rows as its own slice, 34 of the 68 CTU
rows of the padded picture, which at 1.1 GHz leaves 561.7 cycles a CU, as
in the four-engine encoder. Clocks, budgets, streams, register map and
software sequence are those of this note; the outline (273.51 x
136.62 um) and the pins differ: window fill on the north edge, source
pixels and vectors on the west, decisions on the east, and clocks, resets,
AHB and scan on the south edge. Its views are in views/contrib and
views/dual_contrib (Mataura-IMD hand-off, section "The derivative in the
2:1 outline").

Streams
-------

The four streams are independent valid/ready channels. The motion estimator
may run up to 15 CUs ahead, and the source and window-fill senders one CU
ahead. A window fill set must follow the record it belongs to, because the
record says whether the set is a whole window (stripe start) or one strip.

A core reset (rst_n) discards everything buffered. The partners of all four
streams must be reset with it, and they restart at a picture start with a
whole-window fill. The engine takes the first CU after a core reset as a
picture start and stripe start whatever its record says. The ready and
valid outputs are low while rst_n is low and for two clk cycles after it
rises.

Software
--------

For every picture, software writes LAMBDA, DIST and ENABLE and then writes 1
to CTRL.COMMIT. The engine does not start the picture's first CU until that
commit has arrived, so a commit is needed even when nothing changed.
Software commits a picture's set only after the previous picture's first CU
has begun, which the previous picture's first decision beat shows, because
an earlier commit would replace the previous picture's pending set. A commit
while STATUS.COMMIT_BUSY is set stalls the bus until the engine has
acknowledged the one before, within the bound that the interface gives in
section "Registers". During a core reset COMMIT_BUSY stays set until the
reset ends, so software should poll COMMIT_BUSY instead of committing twice.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - clk
     - core clock, 909 ps
   * - hclk
     - AHB clock, 2.5 ns, asynchronous to clk
   * - rst_n
     - core reset, asserted asynchronously, released inside through two
       flops
   * - hresetn
     - AHB reset, synchronous to hclk, timed with the AHB input budget
   * - scan_en
     - scan shift enable; in shift mode both clock ports carry the scan
       clock

Timing through the hand-off views
---------------------------------

The input and output delays of the integration constraints (the
``mataura_imd_func.sdc`` and ``mataura_imd_shift.sdc`` that come with the
Liberty models) are the block's port budgets. They count from the clock edge
at the block's registers, as in the block's own constraints, which set them
against the mean clock arrival at those registers. The reference register
lies inside the block, and the integration constraints name the clock alone
(``-clock clk``, ``-clock hclk``). A top that times the block alone with them
and a propagated clock therefore counts them from the clock port, and sees
every budget moved by the block's clock insertion delay, which the SS model
gives as its max_clock_tree_path arc (350 to 380 ps on clk and 90 to 100 ps
on hclk for a sharp clock edge). An input then seems to have that much more
time and an output that much less. The budgets hold as written when the top
clocks its port registers together with the block's registers.

The bound on rst_n is a set_max_delay of one core period (909 ps) from the
port, with the clock latency ignored. The Liberty model cannot carry it,
because its only arc on rst_n is a setup check against clk, which counts from
the clock pin. A top timed through the model is therefore optimistic on rst_n
by about 290 ps at SS. There the routed block needs rst_n at its pin by 713 ps,
where the model asks for it by 1,001 ps (777 against 998 ps at TT, 810
against 992 ps at FF). The top must keep its own bound on the path from its
reset source to the rst_n pin.
