=====================================
Yarrow-DQE Interface and Register Map
=====================================

1. Overview
===========

Yarrow-DQE turns credits from the queue manager into 1 KB page reads, reads
every page as eight 128-byte fragments from the eight HBM pseudo-channels
(PC0 to PC7) of one switch-chip slice, and sends each page on the egress port
as 32 beats of 256 bits, in credit order. This document gives what is seen at
the ports and registers of the top level, ``yarrow_dqe``, and of the channel
partition, ``dqe_channel``, which is placed four times (``u_channel0`` to
``u_channel3``). Channel n serves PC 2n on return lane 0 and PC 2n+1 on
return lane 1.

All core-side ports are synchronous to ``core_clk`` and sampled on its rising
edge. A transfer on a valid/ready pair takes place in every cycle in which
both are high at the rising edge.

2. Top-level ports
==================

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. N is the channel (0 to 3)
and M the return lane (0 or 1).

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
core_clk               in     1      Core clock, 1.0625 GHz (941 ps)
core_rst_n             in     1      Core reset, active low, asynchronous assert
chN_phy_clk            in     1      Channel N controller clock, 800 MHz
chN_phy_rst_n          in     1      Channel N reset, active low, asynchronous
chN_rd_clkM            in     1      Forwarded read clock of lane M, 800 MHz
chN_cmd_clk            out    1      Forwarded command clock, phy_clk divided by 1
scan_en                in     1      Scan shift enable, 0 in functional mode
scan_in                in     24     Scan chain inputs
scan_out               out    24     Scan chain outputs
=====================  =====  =====  ==========================================

Scan chains 0 to 3 hold the top's own core_clk flops. Chains 4+5N to 8+5N are
the five chains of channel N, in the partition's order (Section 3.1). In the
RTL the scan outputs are driven low and the scan inputs are unused. Chains are
stitched after placement.

2.2 Credit port
---------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
crd_valid              in     1      Credit valid
crd_queue              in     6      Queue of the page (0 to 63)
crd_page               in     34     Page pointer, in units of 1 KB
crd_ready              out    1      Credit accepted when high with crd_valid
=====================  =====  =====  ==========================================

Each accepted credit becomes one page read. ``crd_ready`` is gated by
``core_rst_n`` both at the pin and after its synchronizer, so it is low at
every core_clk edge at which the core side is in reset, including the first
edge after a ``core_rst_n`` pulse too short for any edge to see it low. Such
a pulse still resets the core side, and as after any core reset,
``crd_ready`` stays low until every channel partition has drained
(Section 6.2). It is also low while any channel partition is not ready to
accept requests, as during a channel reset, and while the 8-entry credit
FIFO is full.

2.3 Egress port
---------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
egr_valid              out    1      Beat valid
egr_data               out    256    Beat data
egr_queue              out    6      Queue of the page, steady for all 32 beats
egr_start              out    1      First beat of a page
egr_end                out    1      Last beat of a page
egr_error              out    1      Page is damaged, steady for all 32 beats
egr_ready              in     1      Beat taken when high with egr_valid
=====================  =====  =====  ==========================================

A page leaves as beats 0 to 31. Beat j carries words 4(j mod 4) to
4(j mod 4)+3 of fragment j/4 (integer division), the lowest word in
``egr_data[63:0]``. Fragment k holds bytes 128k to 128k+127 of the page, and
word w of a fragment holds its bytes 8w to 8w+7, as returned on the lane
(``rlM_data[63:0]``). A fragment that was dropped (Section 6.3) is sent as
zeros, beats and framing unchanged. While ``egr_valid`` is high and
``egr_ready`` low, every egress output holds its value. ``egr_valid`` is not
gated by ``core_rst_n``, so a beat of the page in progress can still be taken
at the first rising edge of core_clk after ``core_rst_n`` falls.

``egr_error`` is high on every beat of a damaged page and low on every beat
of any other page. A page is damaged when at least one of its fragments was
dropped (Section 6.3) or at least one of its words was found uncorrectable
(Section 5). Such a word is still sent as received. While ``egr_valid`` is
low, ``egr_error`` carries no meaning. ``egr_error`` was added in release
1.3, whose ID register reads 0x59440002 (Section 8.1). Release 1.2 has no
such port.

The top keeps a damage mark for each page slot. A partition reports an
uncorrectable word on ``stat_ded`` with the word's slot (Section 3.4) in the
cycle in which the word enters its lane buffer. The top sets the slot's mark
three cycles later. The word itself reaches its bank six cycles after the
report at the earliest (Section 3.3), and the slot completes two cycles
after its last bank write, so every mark is set before the slot's page is
decided for release. The mark is cleared when the slot is released after
its last beat is decided, together with the slot's dropped bits. A core
reset clears every mark with the slots. A channel reset damages every page
whose fragments it drops, through their dropped bits, and a page whose slot
was already complete when the reset fell keeps its mark as it was. Every
page, the first one after a core or a channel reset among them, is marked by
its own fragments and words alone.

Pages leave in the order in which their credits were accepted. With
``egr_ready`` held high and the lanes returning data within the operating
condition (Section 7), a page leaves every 32 core cycles, with no idle cycle
between pages. A page whose last word is written into its bank in cycle W,
and which is then the oldest outstanding page with no earlier page still
leaving and ``egr_ready`` high, shows its first beat (``egr_valid`` and
``egr_start`` high) in cycle W+8 at the latest.

2.4 Register port
-----------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
reg_req                in     1      Access request
reg_we                 in     1      1 for a write, 0 for a read
reg_addr               in     12     Register index (word address)
reg_wdata              in     32     Write data
reg_ack                out    1      Access done, high for one cycle
reg_rdata              out    32     Read data, valid while reg_ack is high
=====================  =====  =====  ==========================================

An access starts in the first cycle in which ``reg_req`` is high while the
port is idle. ``reg_req`` must stay high, and ``reg_we``, ``reg_addr`` and
``reg_wdata`` steady, from then until ``reg_ack`` is seen. ``reg_ack`` rises
two to four cycles after the access starts and is high for exactly one cycle.
``reg_req`` must be low in the cycle after ``reg_ack``, and a new access
starts when it rises again. A write takes effect in the cycle in which
``reg_ack`` is high. ``reg_ack`` is gated by ``core_rst_n`` both at the pin
and after its synchronizer, so it is low at every core_clk edge at which the
core side is in reset, including the first edge after a ``core_rst_n`` pulse
too short for any edge to see it low. Such a pulse still resets the core
side, and an access in progress at any core reset is lost and gets no
``reg_ack``.

2.5 Return lanes
----------------

Each channel has two return lanes, synchronous to their own ``chN_rd_clkM``.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
chN_rlM_data           in     64     Read data word
chN_rlM_ecc            in     8      SEC-DED check bits of the word (Section 5)
chN_rlM_valid          in     1      Word valid
chN_rlM_refresh_busy   in     1      The PC is busy with refresh
chN_rlM_credit         in     1      One request credit, in each cycle high
=====================  =====  =====  ==========================================

Every bit is valid at the pins from 300 ps before to 300 ps after each rising
edge of its lane's clock. A fragment returns as 16 words in word order (0 to
15), not necessarily in consecutive cycles, and the fragments of one PC
return in the order in which their commands were issued. The controller
returns each command's credit as one ``credit`` cycle when it has room for
another command. After a channel reset it returns its initial credits the
same way. It must never hold more than 64 credits out on one PC.

2.6 Command link
----------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
chN_cmd_link           out    66     Command word, launched on phy_clk
chN_cmd_clk            out    1      Forwarded clock, edge-aligned with cmd_link
=====================  =====  =====  ==========================================

Every bit of ``chN_cmd_link`` changes within 100 ps of the rising edge of
``chN_cmd_clk`` at the pins. The controller samples it with its own delayed
copy of the clock. One command is sent in each phy_clk cycle at most, and
the link is all zeros when no command is sent. The command format is given
below.

=========  =======  ============================================================
Bits       Field    Meaning
=========  =======  ============================================================
65         valid    1 for a read command
64         pc       0 for PC 2n (lane 0), 1 for PC 2n+1 (lane 1)
63:30      page     Page pointer of the credit
29:27      frag     Fragment of the page held in this PC
26:21      queue    Queue of the credit
20:16      slot     Page slot, for the controller's trace only
15:8       seq      Command count of this PC, modulo 256, from 0 after channel reset
7:0        check    Check bits (Section 5) over {6'b0, cmd_link[65:8]}
=========  =======  ============================================================

The fragment is read from the PC at the page pointer's address. The
controller answers every command with one fragment on the PC's return lane.

3. Partition ports
==================

3.1 Clocks, resets, links and scan
----------------------------------

The partition carries the channel's link ports without the ``chN_`` prefix:
``phy_clk``, ``phy_rst_n``, ``rd_clk0``, ``rd_clk1``, ``rl0_*``, ``rl1_*``,
``cmd_link[65:0]`` and ``cmd_clk``, with the same meaning as in Section 2. It
also has ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[4:0]`` and
``scan_out[4:0]``. Chains 0 and 1 hold core_clk flops, chain 2 phy_clk flops,
chain 3 rd_clk0 flops and chain 4 rd_clk1 flops.

3.2 Fragment requests
---------------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
req_valid              in     1      Page request valid
req_slot               in     5      Page slot
req_queue              in     6      Queue
req_page               in     34     Page pointer
req_frag0              in     3      Fragment held in the channel's lane-0 PC
req_frag1              in     3      Fragment held in the channel's lane-1 PC
req_ready              out    1      Request taken when high with req_valid
=====================  =====  =====  ==========================================

Each page sends one request to every partition. ``req_frag0`` and
``req_frag1`` may be any two different fragments. The top sends
``req_frag1 = req_frag0 + 1`` modulo 8.

``req_ready`` is a register gated by ``core_rst_n`` at the pin and by the
synchronized core reset. It is low at every core_clk edge at which the core
side is in reset, including the first edge that sees ``core_rst_n`` low and
the edge after a pulse that no edge sees. It is also low while the channel is
in reset, while a drain after a reset is in progress (Section 6), and while
either request queue or either tag FIFO has no room for one more fragment.

3.3 Return words and grants
---------------------------

Each lane M has a set of ``retM_`` ports. Every output comes from a register.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
retM_req_valid         out    5      Write request r valid
retM_req_bank          out    15     Bank of request r, bits 3r+2:3r
retM_req_half          out    5      SRAM half of request r
retM_req_id            out    30     Lane-buffer entry of request r, 5 x 6 bits
retM_grant_valid       in     1      Grant valid
retM_grant_id          in     6      Lane-buffer entry granted
retM_wr_valid          out    1      Granted word valid
retM_wr_drop           out    1      The word stands for a dropped word (zero)
retM_wr_addr           out    8      SRAM address {slot, fragment}
retM_wr_data           out    64     Corrected word
=====================  =====  =====  ==========================================

``retM_req_id`` holds request r in bits 6r+5:6r. The requests are the lane's
five oldest unwritten words among the eight buffer entries that start at its
oldest unwritten word, request 0 the oldest, and the valid bits are packed
from request 0. A grant that the top registers at the end of cycle t names
one of the entries that were requested in cycle t. The lane moves that word
into its ``retM_wr_`` register at the end of cycle t+1, and the top writes
it into the bank in cycle t+2. Because the lane learns of the grant one
cycle late, its requests in cycle t+1 may still hold the granted entry, and
the top must not grant it again.

The top registers the requests before it arbitrates, so the grant of cycle t
is computed from the requests of cycle t-1. The lane sees no difference,
because an entry requested in cycle t-1 that the top granted neither at the
end of cycle t-2 nor at the end of cycle t-1 is still among the lane's
requests in cycle t. Entries leave the requests only when granted, and a
word that arrives later is younger than every entry already requested.

3.4 Status
----------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
stat_sec               out    2      Single-bit error corrected on lane 0, 1
stat_ded               out    2      Double-bit error detected on lane 0, 1
stat_ded_slot0         out    5      Slot of the lane-0 word with stat_ded[0]
stat_ded_slot1         out    5      Slot of the lane-1 word with stat_ded[1]
stat_drop              out    2      One fragment of lane 0, 1 dropped
stat_ready             out    1      Channel out of reset with crossings running
=====================  =====  =====  ==========================================

Each ``stat_`` bit other than ``stat_ready`` is high for one cycle for each
event.

4. Bank mapping and write arbitration
=====================================

The banks hold 32 page slots of 128 words. Word w of fragment k of the page
in slot s is stored as follows.

===================  ====================================
Field                Value
===================  ====================================
Bank                 (w + k + s) mod 8
SRAM in bank (half)  w[3]
Address              {s[4:0], k[2:0]}
===================  ====================================

Each bank has one write port. The crossbar grants at most one write per bank
and at most one write per lane in each cycle. The grants of cycle t are a
maximal matching between the eight lanes and the eight banks, computed from
the requests that the lanes showed in cycle t-1 and the top registered. A
lane's request is left out of the matching when its entry was granted in
cycle t-1 or in cycle t-2, or when its SRAM is read by egress in cycle t+2.
Lane L is ``2n+M`` for lane M of channel n.

The matching is found in two passes of a wrapped wavefront arbiter. Diagonal
d holds the cells (lane L, bank (L+d) mod 8), and the passes visit the
diagonals starting from diagonal c mod 8, where c counts cycles from the
release of core reset. The first pass offers only each lane's oldest request
that is not masked by its grants of cycles t-1 and t-2, and only when that
request's SRAM is not read. The second pass offers every request left in the lanes and banks that
the first pass did not grant. Within one cell the oldest request wins. The
first pass keeps a lane's oldest word from losing its bank for many cycles in
a row, which a single pass allows and which would need a lane buffer of over
64 entries. The fifth request makes up for the two masks, which in steady
streaming leave a lane three open requests, as many as four requests and one
mask did before the request stage.

Egress decides each bank read three cycles before the read. The read of
cycle t+2 is therefore known when the grants of cycle t are computed, so a
granted write is never blocked, and reads never wait. When egress reads an
SRAM and a lane could write it, the read wins and the word waits in the lane
buffer. The order in which the words of one fragment reach the banks is free.

5. SEC-DED code
===============

Lanes and the command link use one (72,64) code. Data bit i (0 to 63) sits at
codeword position p(i), the (i+1)-th integer from 3 upward that is not a power
of two (3, 5, 6, 7, 9, ..., 71). Check bit j (0 to 6) is the XOR of the data
bits whose p(i) has bit j set. Check bit 7 is the XOR of all 64 data bits and
check bits 0 to 6. Bit j of ``chN_rlM_ecc`` and of ``cmd_link[7:0]`` is check
bit j.

On receipt, the syndrome s is the XOR of the received and recomputed check
bits 0 to 6, and q is the XOR of all 72 received bits.

=====================  ========================================================
Case                   Action
=====================  ========================================================
s = 0, q = 0           No error
q = 1, s = 0           Check bit 7 in error, data unchanged, counted as single
q = 1, s = 2^j         Check bit j in error, data unchanged, counted as single
q = 1, s = p(i)        Data bit i inverted, counted as single
q = 1, other s         Uncorrectable, counted as double
q = 0, s != 0          Double error, counted as double
=====================  ========================================================

An uncorrectable word is passed on as received.

6. Resets
=========

6.1 Reset rules
---------------

``core_rst_n`` and every ``chN_phy_rst_n`` are asserted asynchronously and
released through a synchronizer in every clock domain that they reset.
``core_rst_n`` resets the core domain. ``chN_phy_rst_n`` resets channel N's
phy_clk, rd_clk0 and rd_clk1 domains. A crossing between two domains is reset
at both ends when either end's reset is asserted, by a four-phase
handshake. Each end steps through the phases below and back to RUN, and
takes a step only while its synchronized view of the far end is in the same
phase or one ahead. The phase code is Gray, so a late view can delay a step
but never be taken for a later phase.

=======  ==================================================================
Phase    The end
=======  ==================================================================
RUN      Works normally. It leaves RUN when its reset is asserted or kept
         and the far end is in RUN, or when the far end is in STOP
STOP     Has stopped its port (no write or no read)
ZERO     Clears its pointer on entry, and leaves only out of reset
READY    Holds its pointer at zero until both ends return to RUN
=======  ==================================================================

A reset that reaches an end in RUN or READY is kept until that end next
enters STOP, so a short reset is never lost. The pointer is cleared at least
one cycle before READY is shown, so the far end never sees READY with the
old pointer, and no pointer is compared with the other end's while either
end is stopped. A word that was already read is therefore never read again.

When the domains at both ends of a crossing are in reset together, as at
power-up, both ends are held in ZERO with their pointers cleared. Each end
takes the hold from the two synchronized resets through a reset synchronizer
of its own, so the hold is asserted at both ends at once. It is released at
each end 9 cycles of that end's clock after the first of the two resets is
released. Each end then sees the other in ZERO before it leaves the hold, and
the handshake restarts from known phases. A phase forced at one end alone
could be seen by the far end as a step back or a step of two.

6.2 Core reset alone
--------------------

The top drops every page in flight: its slots, FIFOs, counters and offset
table (Section 8.3) return to their reset values. In each partition, command
issue stops, and every request queue and return FIFO is flushed. Commands can
still leave at the first three rising edges of ``chN_phy_clk`` after
``core_rst_n`` falls, and up to the fifth after a pulse that no ``core_clk``
edge sees (one more where a synchronizer resolves late), and the drain waits
for their fragments. The read side of each lane then discards
returned words before the return FIFO, so that none enters it, until its count
of returned fragments equals the count of issued commands of its PC. The
issued and returned counts that decide this are reset only by the channel
reset.

The drain is itself a four-phase handshake between the core side (core_go)
and each read side (discard). The core lowers core_go at its reset and
whenever a crossing of the channel stops. A read side raises discard when it
sees core_go low, and counts every fragment that it captures, kept or
discarded. The core raises core_go only when every crossing of the channel
runs and it sees discard high on both lanes. A read side lowers discard only
when it sees core_go high, its returned count equals its copy of the issued
count, no fragment is partly captured, and its end of the return FIFO runs.
``req_ready`` waits until the core sees discard low on both lanes. ``req_ready``, and so
``crd_ready``, stay low until every partition has drained. Nothing is sent on
egress for a dropped page.

6.3 Channel reset alone
-----------------------

The channel's request queues, credits and return FIFOs are cleared. The core
side of the partition completes every fragment of its two PCs that is
outstanding, in order: words already in the lane buffer are written as usual,
and every missing word is written as zero with ``retM_wr_drop`` set. The top
marks such a fragment dropped, and egress sends the whole fragment as zeros.
``stat_drop`` counts each dropped fragment. A fragment whose last word was
taken at the last rising edge of ``chN_rd_clkM`` before ``chN_phy_rst_n``
falls may be kept or dropped. Earlier fragments are kept.
``req_ready`` stays low until the channel is out of reset and its crossings
have restarted, so the scheduler stalls and pages keep their order. Request
credits restart from zero.

The reset reaches the core side through a synchronizer, so ``req_ready`` can
still be high for a few cycles after ``chN_phy_rst_n`` falls. A request may be
taken up to the sixth rising edge of core_clk after the fall (the seventh where
the synchronizer resolves late), and every such request is completed as
dropped. ``chN_cmd_clk`` does not toggle while ``chN_phy_rst_n`` is low,
except that where the fall comes within the setup time of a ``chN_phy_clk``
edge, one last command and one last rise of ``chN_cmd_clk`` can still leave at
that edge. It runs again from the third rising edge of ``chN_phy_clk`` after
``chN_phy_rst_n`` rises, and no command leaves until the channel's crossings
have restarted.

6.4 Controller rules around reset
---------------------------------

``chN_rd_clkM`` must run while ``chN_phy_rst_n`` is low and for at least 8
cycles after it rises, before the controller sends a valid word or a credit.
Credits that arrive before the partition's read side reports ready are
ignored. The read side is ready within those 8 cycles, so every credit from
the ninth rising edge of ``chN_rd_clkM`` after the release is counted.
``chN_phy_clk`` may stop while ``chN_phy_rst_n`` is low. ``chN_phy_rst_n``
must stay low for at least one ``chN_phy_clk`` period (1.25 ns), so that the
controller is in its own reset when a last command leaves at the edge that
the fall meets. A channel reset also
resets the controller's side of the channel, which then returns nothing for
commands issued before it.

7. Operating condition
======================

The full egress rate is specified for a controller read latency of up to
400 ns, from the command at the pins to the first word of its fragment, with
refresh-busy periods of up to 350 ns on any PC. A rising ``refresh_busy``
reaches command issue through the capture flop and a two-flop synchronizer,
so up to four more commands of that PC can leave after it rises. None leaves
later while it stays high. No command leaves without a credit.

A 350 ns hold leaves about 11.6 fragments of the PC behind, which its lane
catches up with at the 0.27 words per ns by which 800 MHz exceeds the egress
rate. The full rate therefore also needs refresh-busy periods of one PC to
start at least 1.04 us apart.

The controller must also hold at least 32 request credits out on each PC.
A credit comes back only after its read, so at a read latency of 400 ns 13
credits carry 32.1 million commands per second, against the 33.2 million
that one fragment per 30.1 ns needs. After a 350 ns refresh-busy hold, the
12 queued requests of the PC and those that arrive during the next read
latency, about 25 in all, are outstanding at once.

8. Registers
============

8.1 Register map
----------------

Registers are 32 bits wide and indexed by ``reg_addr``. Unused bits and
unmapped indices read as zero, and writes to them are ignored. A write to a
counter clears it. An event in the same cycle as the clearing write is
counted after the clear, so the counter then reads 1.

===========  ==============  ======  ==========================================
Index        Name            Access  Contents
===========  ==============  ======  ==========================================
0x000        ID              RO      0x59440002 (0x59440001 in release 1.2)
0x001        STATUS          RO      Section 8.2
0x002        CREDITS         RO/C    Credits accepted
0x003        PAGES           RO/C    Pages sent on egress (egr_end taken)
0x004        DROPPED         RO/C    Fragments dropped by channel resets
0x005        DED_CAPTURE     RO/C    Section 8.2; a write re-arms the capture
0x006        DED_PAGE_LO     RO      Page pointer bits 31:0 of the capture
0x007        DED_PAGE_HI     RO      Page pointer bits 33:32 of the capture
0x010-0x017  SEC_COUNT[pc]   RO/C    Single-bit errors corrected on PC pc
0x018-0x01F  DED_COUNT[pc]   RO/C    Double-bit errors on PC pc
0x040-0x07F  OFFSET[q]       RW      Bits 2:0: start offset of queue q
===========  ==============  ======  ==========================================

8.2 Status and capture fields
-----------------------------

=================  ======  ====================================================
Register           Bits    Meaning
=================  ======  ====================================================
STATUS             0       Every channel's stat_ready (AND of bits 4:1)
STATUS             4:1     stat_ready of channels 0 to 3
STATUS             8       Credit FIFO empty
STATUS             9       Every page slot is free and egress holds no beat
DED_CAPTURE        31      Capture valid
DED_CAPTURE        26:24   PC of the first double-bit word since re-arm
DED_CAPTURE        21:16   Queue of its page
DED_CAPTURE        4:0     Slot of its page
=================  ======  ====================================================

The capture holds the first double-bit word after reset or after a write to
DED_CAPTURE. When several are seen in one cycle, the lowest PC is captured.
As for a counter, a double-bit word in the cycle of the re-arming write is
captured after the re-arm. A read that shows the capture valid shows the PC,
queue, slot and page pointer of a single capture, and the capture is never
shown valid before all of them are filled.

8.3 Start offsets
-----------------

Fragment k of a page of queue q is read from PC (OFFSET[q] + k) mod 8, and
OFFSET[q] then advances by one. Every offset is zero after core reset. The
HBM contents survive a core reset, so software must write the offset of a
queue before that queue's first credit after the reset. A register write
takes effect for credits scheduled from the cycle after ``reg_ack``. When a
write and an advance meet on one queue in one cycle, the write wins.

9. Resources where requests meet
================================

The outcome wherever two requests can meet on one resource is given below.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Two lanes want one bank                Oldest-first pass, then diagonal order
One lane could write several banks     One grant; the others wait
Egress read and a write on one SRAM    The read; the write is not granted
Register write and offset advance      The register write
Counter clear and event                Cleared, then the event counted
Credit during core reset               Not accepted (crd_ready low)
Register access during core reset      Lost; no reg_ack
Request during channel reset           Not accepted (req_ready low)
Refresh-busy and a pending command     Up to four commands may still leave
=====================================  ========================================
