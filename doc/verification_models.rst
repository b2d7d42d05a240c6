==========================
Yarrow-DQE Protocol Models
==========================

1. Models
=========

Two Murphi models check the ordering, credit and reset rules of Yarrow-DQE
at the smallest sizes at which requests collide. ``make model`` turns each
model into a C verifier with rumur (Debian package ``rumur``, version
2025.02.02), compiles it with ``cc -O2 -mcx16 -pthread``, and runs it on four
threads with deadlock detection on. A model passes only when its verifier
exits with no error found. A crash or a run longer than 300 s fails the
target. The generated C, the verifiers and their logs are written to
``build/murphi``. The target runs outside CI.

1.1 Message model
-----------------

``model/murphi/dqe_messages.m`` holds one PC of a channel partition, its
controller and the parts of the top that take part in its messages. It
contains the units below.

=======================  =====================================================
Unit                     Contents
=======================  =====================================================
Scheduler                Slot allocation, order FIFO, one request and one tag
                         per page, taken only while ``req_ready`` is high
Request queue            Crossing from core_clk to phy_clk, handshake at both
                         ends
Command issue            Request credits counted against the issued count,
                         issue held while the core reset is seen
Controller               Credit pool, commands answered in order, word by
                         word
rd side                  Return FIFO write end, returned and credit counts,
                         discard during the drain
Core side                Return FIFO read end, tag FIFO, drop of outstanding
                         fragments after a channel reset, core_go and the
                         drained test behind ``req_ready``
Slot table and egress    Word count per fragment, dropped bit, the oldest
                         complete page leaves
=======================  =====================================================

Both resets may be asserted at any time, alone or together, and each domain
leaves reset on its own. While both domains of a crossing are in reset, both
of its ends are held in ZERO, and each end is let go on its own at any time
after one of the two domains has left reset. The rules of the model fire in
any order, so every
interleaving of the clock domains is covered. Each domain refreshes all
its synchronizer outputs in one step and reacts to what it then sees. A path
through two synchronizers may therefore overtake a path through one into
another domain, and no relation between the delays of different domains is
assumed.

Every message is checked where it arrives. A command without a credit, a
word with no tag outstanding, a word that does not match the slot or the
word number of the oldest tag, a word of a page dropped by a core reset, and
a read of an empty FIFO entry are errors.

1.2 Pipeline model
------------------

``model/murphi/dqe_pipeline.m`` is a cycle model of the write crossbar, the
slot table and the egress reader. Each rule firing is one core_clk cycle, and
the inputs of each cycle are chosen freely: a word on each lane, egr_ready,
and a credit with the slot that it takes. The first diagonal of the
wavefront follows the words written (Section 4.2). It contains the units
below, with the registers and look-ahead of Yarrow-DQE Interface and
Register Map, Section 4, and Yarrow-DQE Specification, Sections 3.2, 3.3
and 4.3.

=======================  =====================================================
Unit                     Contents
=======================  =====================================================
Lane                     Words in arrival order, requests for the five
                         oldest unwritten words, grant seen one cycle late,
                         write register
Arbiter                  Request stage holding each lane's requests of the
                         cycle before, registered grants, own grants of the
                         two cycles before masked, SRAMs read two cycles
                         later masked, oldest open request of each lane
                         first, then a wrapped wavefront over the free lanes
                         and banks
Banks                    One write per bank per cycle, egress read of two
                         SRAMs of one half
Slot table               Word count per page, complete flag one cycle behind
                         the count, slot freed after the last read
Egress                   Read decided three cycles ahead, SRAM output stage,
                         output FIFO of eight beats with the output register,
                         reads only against free entries, egr_ready seen one
                         cycle late by the decision
=======================  =====================================================

2. Sizes
========

The model sizes are given below against the design. Each is the smallest at
which the requests of its unit still collide, or the largest that kept the
run within five minutes.

==============================  ===========  ==============================
Parameter                       Model        Design
==============================  ===========  ==============================
**Message model**
PCs                             1            2 per partition
Page slots                      2            32
Words per fragment              2            16
Request queue entries           1            REQ_QUEUE_DEPTH (8 to 24)
Return FIFO entries             1            8
Credit pool of the controller   1            up to 64 per PC
Issued and returned counters    modulo 3     8 bits
**Pipeline model**
Lanes                           2            8
Banks                           4 x 2 SRAMs  8 x 2 SRAMs
Words per fragment              4            16
Fragments per page              2            8
Words per beat                  2            4
Beats per page                  4            32
Request window                  5 words      5 words
Pages in flight                 2            32
Slot numbers                    4            32
Output FIFO                     8 beats      8 beats
First diagonal advances with    Each write   Each cycle
==============================  ===========  ==============================

In the pipeline model a page may take any of four slot numbers, so every
bank offset between two pages of different slots is reached. Two pages in
flight always hold different slot numbers, so two pages of the same bank
alignment, which the design has for slots eight apart, are not reached.
States that differ only in a rotation of all slot numbers are stored once.

3. Properties
=============

The properties and the model that checks each are listed below.

========  ====================================================================
Model     Property
========  ====================================================================
Messages  No command leaves without a request credit, and the phy side never
          counts more credits than the pool
Messages  Every word is stored under the tag of the command that it answers,
          in word order
Messages  No word of a page dropped by a core reset is stored as good data,
          and no FIFO entry is read empty
Messages  A fragment completed by a channel reset is marked dropped, and its
          missing words count as written
Both      Fragments complete and pages leave in credit order
Messages  From every state the channel can return to idle, with every credit
          back at the phy side
Both      No deadlock
Pipeline  A granted write is never blocked by an egress read
Pipeline  No word is granted twice, and none is lost (a page that never
          completes ends in deadlock)
Pipeline  At most one write per bank and one access per SRAM in a cycle
Pipeline  Egress reads only complete pages, oldest first, and the output FIFO
          never overflows
Pipeline  A page whose last word is written in cycle W, with egress idle,
          shows its first beat by cycle W+8
Pipeline  The lane buffer never holds more than 5 words
========  ====================================================================

4. Abstractions and omissions
=============================

4.1 Message model
-----------------

The second PC of the partition is left out. It joins the first only through
``req_ready``, core_go and the test that every crossing runs, and a slower
handshake on its lane is covered by the free order of rules on the first.
Two PCs took far longer than five minutes.

Refresh-busy is not a state of the model. A refresh hold only delays command
issue and the controller's returns, and the model lets every rule wait. The
controller accepts every command for which it has given a credit, which
covers the commands that can still leave after refresh-busy rises. The
bound of four such commands is a timing rule for the testbench.

The full and empty tests of both FIFOs use the far pointer itself. A
synchronized copy would only delay them, and an end compares pointers only
while it runs, when the far end cannot be clearing its pointer. The return
FIFO never fills in the design, because the core reads a word each cycle, so
the controller waits for room.

The model also leaves out the data and SEC-DED, the command word, the offset
table and the register port. Words are stored straight into the slot table,
without the lane buffer and the crossbar, which the pipeline model covers.
``req_ready`` is taken from the current state, not from a register. A
request accepted one cycle late enters a queue whose far end is itself
stopped by the same reset, and is cleared with it.

The hold of a crossing whose two domains are both in reset is set at both
ends in one step, together with each end's view of the other. This stands
for a hold that is asserted at both ends at once and outlasts the
synchronizers (M-7). The model starts with every crossing running and has no
power-up from unknown phases. A power-up with both resets asserted reaches
the state that the model reaches whenever both resets are asserted, since
the two resets clear all that the model holds. A power-up without both
resets, from which only the leader's step of the RTL recovers, is left out.

4.2 Pipeline model
------------------

The pipeline model has no resets, dropped words or SEC-DED, and words
arrive on only two lanes. The limit of the request window to eight entries
from the oldest unwritten word never binds at the model's size. The rate of
one page per 32 cycles is not a property of the model. It is measured by
reference model case 3 and the workload run. The lane-buffer bound of 5
words holds for the model's two lanes and four banks only, and the design's
lane buffer is sized by reference model case 1.

The request stage keeps every word one cycle longer before it can be
granted. A word that enters the lane buffer at the end of cycle t is
requested in cycle t+1, held in cycle t+2 and moved at the end of cycle t+3
at the earliest, so a lane that receives a word in every cycle holds at
least three words, against two without the stage. The bound therefore rises
by one word, from 4 to 5. With a bound of 4 the model fails after nine
cycles, in which lane 0 receives a word in every cycle and goes without a
grant in two of them.

Two registers are cleared in the states in which the next cycle cannot read
them, so that states that differ only there are stored once. The popped
flag of the output FIFO is kept only when the head page is complete and the
other entries in use number seven, since only then does it decide the next
read. The slot and beat of the SRAM output stage are kept only while the
first-beat check waits for them. This removes no behaviour. With the first
diagonal chosen freely in every cycle, it took the model from 2,538,914
states in 638 s to 1,781,033 states in 419 s, still past the limit.

The model therefore advances the first diagonal of the wavefront with every
word written instead of with every cycle. The diagonal is the number of
words written to the pages in flight, modulo four, in the bank numbering in
which the oldest page takes slot 0. A free choice tries four diagonals in
every cycle, although few of them lead to a new state. A cycle count held in
the state, as in the design, gave 6,460,819 states in 405 s. Taken from the
words written, the diagonal leaves 1,699,247 states, 95% of those of the
free choice, and the run takes 99 s.

The cut leaves out the grants that another diagonal would have chosen among
the open requests of a cycle. The count passes through every value while a
page is written, so each diagonal still takes its turn. The masks and the
checks do not depend on which request wins. The word granted in a cycle is
still among the held requests of the next two cycles, so both grant masks
act after every grant, whichever request won. The read mask and the checks
of one write per bank and one access per SRAM apply to any matching. The
copies of Section 5 without these rules still fail. The lane-buffer bound is
the one property that rests on which request wins, and the design's lane
buffer is sized by reference model case 1, whose arbiter advances the
diagonal with the cycle count as the design does. A fixed first diagonal was
not used. Counted from the oldest page's slot, it offers the words of the
head page to the second pass in age order, which would leave out most of the
write orders that Section 6, P-5, allows.

5. Results
==========

The results below come from one run of ``make model`` on four threads on
the project's machine with rumur 2025.02.02. The whole target took 252 s,
compilation included. Run times vary with the load of the machine. The
memory is the peak resident size of each verifier, taken from a second run
of the same verifier. The pipeline row is that of the model with the request
stage, five requests and the cut of Section 4.2. The message model did not
change with the request stage. Without the hold of M-8 it had 4,745,470
states and took 115 s on four threads.

========  ==========  ===========  ========  =======  ================
Model     States      Rules fired  Time      Memory   Result
========  ==========  ===========  ========  =======  ================
Messages  4,986,605   31,684,510   135 s     345 MB   No error found
Pipeline  1,699,247   10,106,546   99 s      144 MB   No error found
========  ==========  ===========  ========  =======  ================

The main properties were also shown to fail when a rule that they depend
on is broken. These runs used copies of the models and are listed below
with the first error that each reported. The pipeline rows were run again on
copies of the model of Section 4.2, on one thread each, and the message rows
were not run again. Before the request stage, the lane-buffer copy used a
bound of 3 words. The copy that decides reads without a free output entry
is the slowest to fail. Its output FIFO overflows after 32 cycles, when a
third page is read while egr_ready has stayed low, and the run explored
805,878 states in 218 s.

========  ==================================  ================================
Model     Change to a copy of the model       First error
========  ==================================  ================================
Messages  Stop flag and zero report of        Return FIFO read an empty entry
          Section 6.1, without phases (M-1)
Messages  Reset kept only when it finds an    Word returned with no tag
          end in RUN (M-2)                    outstanding
Messages  Discard ends while the rd end of    Word returned with no tag
          the return FIFO is not running      outstanding
          (M-3)
Messages  Drain without core_go (M-4)         Word returned with no tag
                                              outstanding
Messages  Hold at the core end of a crossing  Word returned with no tag
          alone (M-8)                         outstanding
Messages  An end let go before its view of    Word returned with no tag
          the far end shows ZERO (M-8)        outstanding
Pipeline  Own grant of the cycle before not   Word granted twice
          masked
Pipeline  Own grant of two cycles before not  Word granted twice
          masked
Pipeline  Read mask one cycle ahead instead   Granted write blocked by an
          of two                              egress read
Pipeline  Reads decided without a free        Output FIFO overflow
          output entry
Pipeline  Slot freed at the first read of     Slot not in flight
          its page
Pipeline  Bound on the first beat set to W+6  First beat later than the bound
Pipeline  Lane buffer bound set to 4 words    Lane buffer overflow
Pipeline  One word of a page not counted      Deadlock
========  ==================================  ================================

A further copy of the message model refreshes every synchronizer in one
step, which stands for equal synchronizer delays. It passes without the
rule of M-2 and still fails without the rule of M-3.

6. Rules for the specification
==============================

The models pass with the rules below, and each counterexample shows where
one of them is needed. Each rule must be stated in Yarrow-DQE Interface and
Register Map, Sections 4 and 6, or in Yarrow-DQE Specification, Sections 3,
4 and 6, and each counterexample becomes a bench case, or a unit test where
the bench cannot reach it.

**M-1. Four-phase crossing handshake.** The handshake of Yarrow-DQE
Interface and Register Map, Section 6.1, with a stop flag and a zero report,
fails. After a core reset both ends of a return FIFO stop, clear their
pointers and restart. One word returns and is written. The rd side still
sees the core's stop flag through its synchronizer, takes it for a new stop,
and clears its write pointer and the FIFO, while the core has already seen
the word and reads the cleared entry. Each end must instead step through
RUN, STOP, ZERO and READY and back to RUN, and take a step only while its
view of the far end is in the same phase or one ahead. An end leaves RUN
when its reset is asserted (or pending) and the far end is in RUN, or when
the far end is in STOP. It clears its pointer on entry to ZERO, leaves ZERO
only out of reset, and runs only in RUN with no reset asserted or pending.
The phase is Gray coded, and the pointer is cleared at least one cycle
before READY is shown, so the far end never sees READY with the old
pointer.

**M-2. A reset is kept in RUN and READY.** A channel reset that reaches the
phy end of the request queue while it is still in READY, with the phy side
released first, is lost there. The return FIFO, whose rd end was still in
reset, runs a further round. The core takes a request between the two, then
drops its tag because the return FIFO has stopped, while the request goes on
through the request queue. Its word returns with no tag. The trace needs a
path through two synchronizers to overtake a path through one, which the
planned clocks do not allow, but the fix removes the dependence. A reset
that finds an end in RUN or READY must be kept until that end next enters
STOP.

**M-3. Discard falls only while the rd end runs.** This fault needs no
difference in synchronizer delays. A core reset is followed within a few
cycles by a channel reset that finds the rd end of the return FIFO in READY,
and the rd domain leaves reset after the phy domain. The rd end enters RUN
with its reset kept, sees core_go high and lowers discard in the cycle in
which it stops for the kept reset. The core sees discard low while the
return FIFO still shows RUN, takes a request, and drops its tag when the
stop arrives. The request goes on through the request queue, which did not
stop, and its word later finds no tag or the tag of a later page. The rd
side must lower discard only while its end of the return FIFO is running.

The bench reached this state only before the hold of M-8, which now clears
the kept reset of a channel reset inside a core reset. The drain-race unit
test of the lone partition in ``tests/unit`` drives the counterexample's
order instead. Each of its 400 trials draws new phases of phy_clk and both
rd clocks, and follows a core reset with a channel reset of at most 2 ns
within 6 ns of its release. About half the trials reach the state above. The
test passes on the RTL and fails without the rule, because a request taken
after the reset window is then dropped. In the RTL the request queues keep
the same channel reset and stop as well, so the word does not find a wrong
tag as in the model.

**M-4. Drain after a core reset.** Discarding until the returned count
equals the issued count, as Yarrow-DQE Specification, Section 6, puts it, is
not enough. In the counterexample the rd side ends discard while its view of
the core end of the return FIFO is still in READY. Traffic starts, a word of
a new page is written, and a channel reset follows. The rd end cannot leave
RUN until its view catches up, so the core keeps reading the return FIFO
after it has dropped the outstanding tag, and the word finds no tag. The
drain must be a four-phase handshake. The core lowers core_go at its reset
and whenever a crossing of the channel stops. Each rd side raises discard
when it sees core_go low, and counts every fragment it captures, kept or
discarded. The core raises core_go only when every crossing of the channel
runs and it sees discard high on both lanes. An rd side lowers discard only
when it sees core_go high, its returned count equals its copy of the issued
count, no fragment is partly captured and its end runs (M-3).
``req_ready`` waits until the core sees discard low on both lanes. Command
issue stops while the phy side sees the core reset.

**M-5. Drop after a channel reset.** The core marks every outstanding
fragment dropped from the moment a crossing of the channel stops until
every crossing runs again and the tag FIFO is empty. It reads nothing from
the return FIFO meanwhile, and ``req_ready`` stays low.

**M-6. Counters.** The issued, returned and credit counts are compared
modulo a power of two larger than the most commands that can be
outstanding on one PC. With at most 64 credits held out, 8 bits are
enough.

**M-7. Timing that the model takes as given.** Each reset holds every
domain it reaches for at least the two cycles of its synchronizer. The
phy side's copies of the rd side's ready flag and credit count show the rd
side in reset before the phy side leaves reset. An end takes an allowed
step in the next cycle, before any path through another synchronizer can
act. The controller sends no credit and no word until the rd domain is out
of reset, which the rule of Yarrow-DQE Interface and Register Map, Section
6.4, gives. The hold of M-8 lasts until each end's view of the other shows
ZERO, which Yarrow-DQE Specification, Section 6, derives.

**M-8. Hold while both domains are in reset.** The phases have no reset, so
they are unknown after power-up in a four-state simulation. While both
domains of a crossing are in reset, both of its ends must be held in ZERO
with their pointers cleared, from the same moment at both ends, and each end
must stay held until its view of the other shows ZERO. Two copies of the
model fail with the same error. In the first only the core end of each
crossing is held, and in the second an end can be let go while its view
still shows the far end's phase from before the hold. In both traces the
core end of the request queue is let go while it still sees the phy end in
READY, and steps through READY to RUN while the phy end is in ZERO. The
handshake then no longer keeps the two ends in one round, and a word of a
later page finds no tag.

**P-1. Grant masks and look-ahead.** The arbiter of cycle t works on the
requests that the lanes presented in cycle t-1. These can still name the
entries granted in cycles t-1 and t-2, because a lane moves a granted word
only at the end of the cycle after the grant. The arbiter masks its own
grants of both cycles, or a word is granted twice. Without the mask of cycle
t-2 the model fails after seven cycles, and without the mask of cycle t-1
after six. The grants of cycle t mask the SRAMs that egress reads in cycle
t+2, when those grants are written. A mask one cycle ahead lets an egress
read meet a granted write.

**P-2. Output reservation.** A read is decided only when the output FIFO
entries in use, the reads decided and not yet in the FIFO (three look-ahead
stages and the SRAM output stage) and an entry popped in the cycle before
leave a free entry. Without the reservation the output FIFO overflows.

**P-3. Slot release.** A slot is freed only after the read of its last
beat. Freed at its first read, it is reused while egress still reads it.

**P-4. First beat.** With the complete flag one cycle behind the word count,
the first beat is at the pins in cycle W+7, as Yarrow-DQE Specification,
Section 4.3, plans. Each further register between the last write and the
output register adds one cycle, and one more fits within W+8.

**P-5. Two words of a window on one bank.** Two words of a lane's window can
fall on one bank, in different halves. The oldest of them is offered, which
is also what the RTL does, and the order in which the words of a fragment
reach the banks stays free.
