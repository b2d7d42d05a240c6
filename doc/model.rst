==========================
Yarrow-DQE Reference Model
==========================

1. Model
========

The reference model is a cycle-approximate model of the Yarrow-DQE data path,
from the credit port to the egress port, written in Python 3 with the standard
library alone. ``model/dqe_sim.py`` holds the cycle model and
``model/dqe_model.py`` the cases that size the design. A run is
deterministic for a given seed.

The core side advances one core_clk cycle (941 ps) per step. phy_clk and
rd_clk run at 1250 ps, and each channel and lane has a separate phase, drawn
from the seed. A value that crosses between clocks carries a time stamp and
becomes visible in the receiving domain after a two-flop synchronizer.

The model contains the units below.

=================  ============================================================
Unit               Modelled behaviour
=================  ============================================================
Credit intake      Input register, 8-entry credit FIFO, registered
                   ``crd_ready``
Stripe scheduler   Offset table (fragment k to PC (OFFSET[q] + k) mod 8, offset
                   advanced per page), free list of 32 slots, order FIFO, one
                   request register held until all four partitions have taken
                   it
Request queue      One per PC, REQ_QUEUE_DEPTH entries, both pointers crossing
                   through synchronizers, registered ``req_ready``, 32-entry
                   tag FIFO
Command issue      One command per phy_clk cycle per channel, round robin of
                   the two PCs, request credits, refresh-busy hold
Controller         First word at the lane pins L (up to 400 ns) after the
                   command, 16 words per fragment at one word per rd_clk cycle,
                   fragments of a PC in command order
Return path        Capture flop, 8-entry return FIFO, one read per core cycle,
                   two SEC-DED stages
Lane buffer        Circular buffer, requests for the five oldest unwritten
                   words within 8 entries of the oldest
Write crossbar     Request stage that holds each lane's requests for one
                   cycle, then two passes of a wrapped wavefront arbiter over
                   8 lanes and 8 banks, first each lane's oldest open request
                   and then every other request. The grants of the two cycles
                   before and the SRAMs read two cycles later are masked, and
                   the cells are ordered as in Yarrow-DQE Interface and
                   Register Map, Section 4
Banks, slot table  16 SRAMs addressed as in the same section, registered write
                   event, complete flag, damage mark per slot
Egress reader      Beat decision 3 cycles before the bank read, read data one
                   cycle later into the output FIFO of D entries (output
                   register included), reads issued only against free entries,
                   ``egr_error`` taken with each beat's decision
=================  ============================================================

Words carry their page, fragment and word numbers in place of data. Each
beat is compared with the words that its four bank addresses must hold, and
beats are checked in credit order. A run stops with an error when two writes
meet on a bank, a write meets a read on an SRAM, a return FIFO or the output
FIFO overflows, or a beat is out of order.

A run can name uncorrectable words by page (in credit order), fragment and
word. Such a word is reported in the cycle in which it is written into its
lane buffer, and its slot's damage mark is seen three cycles later, as
Yarrow-DQE Interface and Register Map, Section 2.3 requires. Each beat takes
the head slot's mark at its read decision and carries it through the read
pipeline and the output FIFO as ``egr_error``. The mark is cleared when the
slot is released. The word itself is written and read as received.

2. Implementation choices
=========================

Yarrow-DQE Interface and Register Map leaves the items below to the
implementation.
The model makes the choices listed, and the RTL is expected to match them or
to do better.

=========================  ====================================================
Item                       Choice in the model
=========================  ====================================================
Word to request            A word read from the return FIFO in cycle c is in
                           the lane buffer from cycle c+3, first requested by
                           the lane in cycle c+4 and first seen by the
                           arbiter in cycle c+5
Lane-buffer entry freed    When its word moves to the write register. Entries
                           are reclaimed in order, so a waiting word holds the
                           entries behind it
Complete flag              Visible 2 cycles after the last bank write
Egress loop                ``egr_ready`` is registered before the decision
                           logic, so the decision logic sees a pop one cycle
                           late
Request credits            32 per PC after reset. The controller returns one
                           with the first word of each fragment
Refresh-busy reaction      Capture flop, two-flop synchronizer and a registered
                           hold. The fourth phy_clk edge after the capture edge
                           is the first that can no longer issue
Refresh pattern            350 ns in each 3.9 us on each PC (9.0% duty), either
                           staggered by 487.5 ns from one PC to the next or
                           aligned on all PCs
Uncorrectable report       In the cycle in which the SEC-DED output writes the
                           word into the lane buffer, cycle c+2 for a word
                           read from the return FIFO in cycle c
Damage mark cleared        With the bank read of the slot's last beat, 3
                           cycles after its decision, when the slot returns
                           to the free list
=========================  ====================================================

3. Omissions
============

The model leaves out resets and the drain after them, the register port
(offsets are loaded before the first credit), error correction and counting
(SEC-DED is modelled as its latency, and an uncorrectable word is a flag on a
named word), the command word and its check bits, scan, and delays within a
cycle. Credits for the sustained cases are always offered, so the credit port
does not limit them.

Dropped fragments are not modelled, because the model has no channel reset.
In the RTL a dropped fragment marks its page through the slot's dropped bits,
which are ORed with the damage mark. In the model ``egr_error`` comes from
the damage marks alone.

4. Cases
========

Each case runs with ``python3 model/dqe_model.py --case NAME``, and all of
them with ``--all``. Cases 1 to 5 are numbered as in Yarrow-DQE
Specification, Section 12.2, and case 6 follows them. The cases are listed
below with the findings of Yarrow-DQE Design Review that they answer.

====  =============  ========  ================================================
Case  Name           Finding   Set-up
====  =============  ========  ================================================
1     burst          DR-1,     32 credits after idle, lanes at full rate (0.753
                     DR-17     words per core cycle), ``egr_ready`` high. One
                               plain burst (random queues, L = 400 ns),
                               16 aligned set-ups and 200 random set-ups,
                               each also run with the four comparison
                               arbiters of Section 5.1
2     egress_fifo    DR-2      48 credits, L = 400 ns, D from 4 to 8.
                               ``egr_ready`` high, high in alternate cycles
                               (1-in-2), two high and two low (2-low), and
                               random at 50%. Pages 18 to 48 are measured
3     sustained      DR-3      Credits on random queues, L = 400 ns, refresh
                               on all PCs (staggered and aligned),
                               REQ_QUEUE_DEPTH 16, 12 and 8. 512 pages are
                               measured after 64
4     release                  16 single pages, 700 cycles apart, L = 400 ns
5     refresh_queue  DR-4,     Steady state as in case 3 with one 350 ns
                     DR-9      refresh-busy period on one PC, at eight
                               placements of PC and phase. Depth rises from 8
                               until no stall is seen. The reaction to
                               refresh-busy is counted with the PC's queue
                               backlogged
6     error_marking            The 217 set-ups of case 1, and case 3 with
                               staggered refresh at REQ_QUEUE_DEPTH 8. Each
                               set-up runs once clean and once with
                               uncorrectable words on one page in four
====  =============  ========  ================================================

In the aligned burst set-ups the lanes share one rd_clk phase and lane p
starts p words late (p + 16 words for odd lanes in the second eight). With a
single queue and slots taken in order, all lanes then want the same bank in
the same cycle. The eight start offsets of the queue move the egress reads
against the lane writes. The random set-ups draw the queues, the offset table
and the order of the free slots. Half of them give each lane a skew of 0 to 15
words and a random rd_clk phase, and half skew lane p by p times an odd stride
(mod 8) on a shared phase. In the aligned and random set-ups the controller
holds the first fragment of each PC until its start, about 300 ns after the
credits.

Case 6 picks the damaged pages and their words from a seeded list. A third
of the chosen pages take one to three random words, a third take the word
that reached its bank last in the clean run, and a third take both. The last
word leaves the least time between its mark and the release decision, and it
therefore sets the margin. For every injected word the case
measures the cycles from the report to the word's bank write and from the
mark to the first read decision of its page. It fails when a mark is seen
after that decision, when a page leaves with ``egr_error`` other than high
on all 32 beats (damaged) or low on all 32 beats (every other page), or when
any page leaves in a cycle other than in the clean run.

5. Results
==========

The results in this section were produced by
``python3 model/dqe_model.py --all`` with the default seed (1). The run took
129 seconds, 76 of them in case 1 and 30 in case 6. Case 6 alone runs with
``python3 model/dqe_model.py --case error_marking`` and prints the same
figures.

5.1 Lane buffer
---------------

The peak lane-buffer occupancy in words is given per lane below.

=====================  ==  ==  ==  ==  ==  ==  ==  ==  ===
Set-up                 L0  L1  L2  L3  L4  L5  L6  L7  Max
=====================  ==  ==  ==  ==  ==  ==  ==  ==  ===
Plain burst            13  9   12  12  11  23  12  9   23
Worst of 217 set-ups   21  28  23  21  22  25  22  22  28
=====================  ==  ==  ==  ==  ==  ==  ==  ==  ===

No set-up went above 32 words. The worst (random set-up 196) peaks at 28
words, which needs 35 entries with 25% headroom, and the RTL keeps 40. This
is well within the 64 entries that ``retM_grant_id`` can name. The 217
set-ups are a search for bad alignments and do not cover every case, so the
peak is the worst found, not a bound.

While the lanes stream, the crossbar writes 5.91 of the 6.00 words per cycle
that arrive in the plain burst, and 5.76 of 5.86 in the set-up with the
lowest rate.

The comparison runs below use the same 217 set-ups. Entries are the worst
peak with 25% headroom.

==========================================  ================  =======
Arbitration                                 Peak              Entries
==========================================  ================  =======
Request stage, five requests, two passes    28 words at most  35
Request stage, four requests                15 to 52 words    65
Four requests straight from the lanes       11 to 31 words    39
Single wavefront pass, request stage        21 to 54 words    68
Word order with a one-word lookahead        41 to 132 words   165
==========================================  ================  =======

The request stage hands the arbiter requests that are one cycle old, so a
lane that streams has its grants of the two cycles before among them, both
masked. With four requests it is left with two open requests, and its worst
peak of 52 words would need 65 entries, more than the lane buffer and more
than ``retM_grant_id`` can name. The fifth request restores the third open
request, and the worst peak falls to 28 words, below the 31 words of four
requests without the stage.

A single pass takes a lane's cells in diagonal order, not by age, so the
oldest word can lose its bank for many cycles while the 8-entry window
closes behind it. Its worst peak of 54 words would need 68 entries, more
than 64, and this is why the arbiter offers each lane's oldest request in a
first pass. In the word-order run each lane requests its three oldest words
(two before the stage), so that the oldest word that no mask hides is
offered alone.

The return FIFO held at most 5 of its 8 entries, counted as its write side
sees them.

5.2 Egress output FIFO
----------------------

The beat rate with ``egr_ready`` high, and the share of ``egr_ready``-high
cycles that carried a beat under each pattern, are given below for each depth.

=  =====  ======  =====  ======
D  High   1-in-2  2-low  Random
=  =====  ======  =====  ======
4  0.667  1.000   1.000  0.914
5  0.833  1.000   1.000  0.983
6  1.000  1.000   1.000  1.000
7  1.000  1.000   1.000  1.000
8  1.000  1.000   1.000  1.000
=  =====  ======  =====  ======

No beat was lost or reordered in any of the 20 runs, and no output FIFO held
more than D beats. The loop from a read decision to the pop seen by the
decision logic is 6 cycles (read 3 cycles after the decision, data into the
output register 1 cycle later, ``egr_valid`` in the next cycle, the pop seen
1 cycle after it). Yarrow-DQE Specification, Section 3.3 gives about seven
cycles, counting the decision cycle as well. Six entries are the least for
one beat per cycle, so the RTL's 8 entries have 2 to spare.

5.3 Sustained workload
----------------------

The page rate and the steady-state figures of the sustained workload are
given below. Stall cycles are core cycles in which a partition refused the
scheduler's request. Queue and lane peaks are in entries and words.

=========  =====  ===========  ============  ==========  =========
Refresh    Depth  page_cycles  Stall cycles  Queue peak  Lane peak
=========  =====  ===========  ============  ==========  =========
Staggered  16     32.00        0             12          13
Staggered  12     32.00        0             12          13
Staggered  8      32.00        3482          8           18
Aligned    16     32.00        0             12          13
Aligned    12     32.00        0             12          13
Aligned    8      32.00        458           8           13
=========  =====  ===========  ============  ==========  =========

page_cycles meets the specification's limit of 32 at all three depths. At
depth 8 the scheduler stalls during refresh, but 32 slots still cover the
slot life, so egress does not idle.

5.4 Release bound
-----------------

The first page's pipeline, counted from its last bank write in cycle W, is
given below.

=================================  =====
Step                               Cycle
=================================  =====
Last bank write                    W
Complete flag visible              W+2
First beat decided                 W+2
First bank read                    W+5
Read data into output register     W+6
``egr_valid`` and ``egr_start``    W+7
=================================  =====

All 16 pages showed their first beat in cycle W+7, within the W+8 of
Yarrow-DQE Interface and Register Map, Section 2.3.

5.5 Request queue for one refresh
---------------------------------

The scheduler stall cycles at the worst of the eight placements are given
below for each depth.

=====  ============
Depth  Stall cycles
=====  ============
8      125
9      92
10     60
11     27
12     0
=====  ============

Twelve entries are the least that hold one 350 ns refresh-busy period without
a stall. With the queue backlogged and the other PC of the channel held, at
most 4 commands of a PC left after its refresh-busy rose, over 50 phase
placements, as the specification allows.

5.6 Damage marks
----------------

The injected words and the least cycles from each word's report to its bank
write and from its mark to the first read decision of its page are given
below.

==================  =====  =======  ========  ============  ==============
Run                 Pages  Damaged  Injected  Report to     Mark to
                                    words     bank write    decision
==================  =====  =======  ========  ============  ==============
Case 1 set-ups      6944   1736     3450      5             4
Case 3, depth 8     577    144      291       5             27
==================  =====  =======  ========  ============  ==============

No mark was seen after its page's release decision. Every damaged page left
with ``egr_error`` high on all 32 beats and every other page with it low.
Slots are reused in the sustained run, and no mark reached the next page of
a slot. Every page left in the same cycle as in the clean run, and
page_cycles of the sustained run is 32.00 with and without the injected
words.

In the model a word reaches its bank 5 cycles after its report at the
earliest. In the burst set-ups the last word of a page can be written that
early, and its mark is then seen 4 cycles before the release decision. The
RTL takes one cycle more, 6 cycles to the bank write and 5 from the mark to
the decision (Yarrow-DQE Specification, Section 3.3), because a word written
into the lane buffer joins the lane's request window a cycle later than the
model lets it. The model's figure is therefore the smaller margin. In the
sustained run a page completes well before it reaches the head of the order
FIFO, so the least margin there is 27 cycles.

The case does not cover dropped fragments, reports that meet a free or
complete slot, or ``egr_error`` while ``egr_valid`` is low.

6. Sizing
=========

The figures that the RTL takes from the model are summarized below.

==================  ========================  ================================
Parameter           Model figure              Value for the RTL
==================  ========================  ================================
LANE_BUFFER_DEPTH   28-word peak, 35 entries  40, kept
                    with headroom
Egress output FIFO  6 entries                 8, as planned
REQ_QUEUE_DEPTH     12 for one refresh        12 to 24. page_cycles is 32.00
                                              at 8, 12 and 16
Release             W+7                       Limit W+8
Return FIFO         5 of 8 entries            8, as planned
Damage mark         Seen 4 cycles or more     Set 3 cycles after stat_ded
                    before the release
                    decision
==================  ========================  ================================
