-- =============================================================================
-- dqe_messages.m : channel messages, credits and resets
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- One PC of the partition is modelled. The second PC adds nothing that a
-- slower handshake on the first does not already cover, and two PCs run
-- far longer than five minutes.

const
  PCS         : 1;
  SLOTS       : 2;
  WORDS       : 2;
  QUEUE_DEPTH : 1;
  FIFO_DEPTH  : 1;
  POOL        : 1;

  QUEUE_MODULUS : 2 * QUEUE_DEPTH;
  FIFO_MODULUS  : 2 * FIFO_DEPTH;
  COUNT_MODULUS : POOL + 2;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  pc_t      : scalarset(PCS);
  slot_t    : scalarset(SLOTS);
  ptr_t     : 0..3;
  modulus_t : 1..4;
  count_t   : 0..COUNT_MODULUS-1;
  word_t    : 0..WORDS-1;
  fill_t    : 0..WORDS;
  pool_t    : 0..POOL;
  phase_t   : enum { RUN, STOP, ZERO, READY };

  -- The stale bit is a tag of the model that no hardware carries.
  command_t : record
    slot  : slot_t;
    stale : boolean;
  end;

  data_t : record
    slot  : slot_t;
    stale : boolean;
    index : word_t;
  end;

  -- one end of a crossing, and what the far end sees of it
  end_t : record
    phase   : phase_t;
    pending : boolean;
    held    : boolean;
    ptr     : ptr_t;
  end;

  view_t : record
    phase : phase_t;
  end;

  slot_entry_t : record
    busy : boolean;
    fill : array [pc_t] of fill_t;
    drop : array [pc_t] of boolean;
  end;

  core_lane_t : record
    queue_end    : end_t;
    queue_view   : view_t;
    fifo_end     : end_t;
    fifo_view    : view_t;
    discard_view : boolean;
    drop_active  : boolean;
    tag          : array [0..SLOTS-1] of slot_t;
    tag_count    : 0..SLOTS;
    word         : word_t;
  end;

  phy_pc_t : record
    queue_end   : end_t;
    queue_view  : view_t;
    issued      : count_t;
    ready_view  : boolean;
    credit_view : count_t;
  end;

  rd_lane_t : record
    fifo_end    : end_t;
    fifo_view   : view_t;
    go_view     : boolean;
    issued_view : count_t;
    discard     : boolean;
    returned    : count_t;
    credits     : count_t;
  end;

  controller_t : record
    queue : array [0..POOL-1] of command_t;
    count : pool_t;
    word  : word_t;
    owed  : pool_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  core_reset  : boolean;
  phy_reset   : boolean;
  rd_reset    : array [pc_t] of boolean;

  slot        : array [slot_t] of slot_entry_t;
  order       : array [0..SLOTS-1] of slot_t;
  order_count : 0..SLOTS;

  core_go     : boolean;
  core        : array [pc_t] of core_lane_t;
  queue       : array [pc_t] of array [0..QUEUE_DEPTH-1] of command_t;
  phy_active  : boolean;
  phy         : array [pc_t] of phy_pc_t;
  rd          : array [pc_t] of rd_lane_t;
  fifo        : array [pc_t] of array [0..FIFO_DEPTH-1] of data_t;
  controller  : array [pc_t] of controller_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function next_count(x : count_t) : count_t;
begin
  return (x + 1) % COUNT_MODULUS;
end;

function next_queue(x : ptr_t) : ptr_t;
begin
  return (x + 1) % QUEUE_MODULUS;
end;

function next_fifo(x : ptr_t) : ptr_t;
begin
  return (x + 1) % FIFO_MODULUS;
end;

function distance(ahead : ptr_t; behind : ptr_t; modulus : modulus_t) : ptr_t;
begin
  return (ahead + modulus - behind) % modulus;
end;

procedure pop_tag(p : pc_t);
begin
  for i : 0..SLOTS-2 do
    if i + 1 < core[p].tag_count then
      core[p].tag[i] := core[p].tag[i + 1];
    endif;
  endfor;
  undefine core[p].tag[core[p].tag_count - 1];
  core[p].tag_count := core[p].tag_count - 1;
  core[p].word := 0;
end;

-- -----------------------------------------------------------------------------
-- Crossing handshake
-- -----------------------------------------------------------------------------

-- Each end steps RUN, STOP, ZERO, READY and back to RUN, and only while the
-- far end is in the same phase or one ahead. A late view of the far end can
-- delay a step but is never taken for a later phase.

function next_phase(x : phase_t) : phase_t;
begin
  switch x
    case RUN:  return STOP;
    case STOP: return ZERO;
    case ZERO: return READY;
    else       return RUN;
  endswitch;
end;

function may_step(e : end_t; v : view_t; in_reset : boolean) : boolean;
var
  same  : boolean;
  ahead : boolean;
begin
  if e.held then
    return false;
  endif;
  same  := v.phase = e.phase;
  ahead := v.phase = next_phase(e.phase);
  switch e.phase
    case RUN:  return same & (in_reset | e.pending) | ahead;
    case ZERO: return (same | ahead) & !in_reset;
    else       return same | ahead;
  endswitch;
end;

-- The pointer is cleared on entry to ZERO. An end that enters RUN while
-- its reset is still asserted keeps the reset pending, as the reset lasts
-- at least the two cycles of its synchronizer.
procedure step(var e : end_t; in_reset : boolean);
begin
  e.phase := next_phase(e.phase);
  if e.phase = STOP then
    e.pending := false;
  elsif e.phase = RUN & in_reset then
    e.pending := true;
  endif;
  if e.phase = ZERO then
    e.ptr := 0;
  endif;
end;

function running(e : end_t; in_reset : boolean) : boolean;
begin
  return e.phase = RUN & !in_reset & !e.pending;
end;

-- A reset that finds an end in RUN or READY is kept until the end next
-- stops, so that a reset asserted while the far end still finishes the
-- last round is never lost.
procedure hit(var e : end_t);
begin
  if e.phase = RUN | e.phase = READY then
    e.pending := true;
  endif;
end;

-- An end steps in the cycle after the step becomes possible, while any
-- other path needs a synchronizer and takes longer. The model therefore
-- takes that first step together with the refresh or reset that allows it.
-- Later steps may wait, which only delays the handshake.
procedure react(var e : end_t; v : view_t; in_reset : boolean);
begin
  if may_step(e, v, in_reset) then
    step(e, in_reset);
  endif;
end;

procedure start_end(var e : end_t; var v : view_t);
begin
  e.phase   := RUN;
  e.pending := false;
  e.held    := false;
  e.ptr     := 0;
  v.phase   := RUN;
end;

-- While both domains of a crossing are in reset, both ends are held in ZERO.
-- The hold starts at both ends at once and outlasts the synchronizers, so the
-- far end's view is set with the phase. No end steps while it is held.
procedure hold(var e : end_t; var v : view_t);
begin
  e.phase   := ZERO;
  e.pending := false;
  e.held    := true;
  e.ptr     := 0;
  v.phase   := ZERO;
end;

function see(e : end_t) : view_t;
var
  v : view_t;
begin
  v.phase := e.phase;
  return v;
end;

function queue_reset(p : pc_t) : boolean;
begin
  return core_reset & phy_reset;
end;

function fifo_reset(p : pc_t) : boolean;
begin
  return core_reset & rd_reset[p];
end;

-- -----------------------------------------------------------------------------
-- Request readiness and idle
-- -----------------------------------------------------------------------------

function channel_running() : boolean;
begin
  for p : pc_t do
    if !running(core[p].queue_end, core_reset) |
       !running(core[p].fifo_end, core_reset) then
      return false;
    endif;
  endfor;
  return true;
end;

-- core_go and the drop flags follow a stopped crossing in the next cycle,
-- long before the crossing can run again
procedure follow_crossings();
begin
  if !channel_running() then
    core_go := false;
    for p : pc_t do
      core[p].drop_active := true;
    endfor;
  endif;
end;

procedure hold_crossings();
begin
  for p : pc_t do
    if queue_reset(p) then
      hold(core[p].queue_end, phy[p].queue_view);
      hold(phy[p].queue_end, core[p].queue_view);
      undefine queue[p];
    endif;
    if fifo_reset(p) then
      hold(core[p].fifo_end, rd[p].fifo_view);
      hold(rd[p].fifo_end, core[p].fifo_view);
      undefine fifo[p];
    endif;
  endfor;
  follow_crossings();
end;

function drained() : boolean;
begin
  return core_go & forall p : pc_t do !core[p].discard_view endforall;
end;

function request_ready() : boolean;
begin
  if core_reset | !drained() | !channel_running() then
    return false;
  endif;
  for p : pc_t do
    if core[p].drop_active |
       distance(core[p].queue_end.ptr, phy[p].queue_end.ptr, QUEUE_MODULUS)
         = QUEUE_DEPTH |
       core[p].tag_count = SLOTS then
      return false;
    endif;
  endfor;
  return true;
end;

function complete(s : slot_t) : boolean;
begin
  for p : pc_t do
    if slot[s].fill[p] != WORDS then
      return false;
    endif;
  endfor;
  return true;
end;

function available(p : pc_t) : count_t;
begin
  return (phy[p].credit_view + COUNT_MODULUS - phy[p].issued) % COUNT_MODULUS;
end;

function idle() : boolean;
begin
  if phy_reset | order_count != 0 | !request_ready() then
    return false;
  endif;
  for p : pc_t do
    if rd_reset[p] | !phy[p].ready_view | available(p) != POOL then
      return false;
    endif;
  endfor;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "out of reset"
begin
  core_reset := false;
  phy_reset  := false;

  for s : slot_t do
    slot[s].busy := false;
    undefine slot[s].fill;
    undefine slot[s].drop;
  endfor;
  undefine order;
  order_count := 0;

  core_go    := true;
  phy_active := true;

  for p : pc_t do
    rd_reset[p] := false;

    start_end(core[p].queue_end, phy[p].queue_view);
    start_end(phy[p].queue_end, core[p].queue_view);
    start_end(core[p].fifo_end, rd[p].fifo_view);
    start_end(rd[p].fifo_end, core[p].fifo_view);

    core[p].discard_view := false;
    core[p].drop_active  := false;
    undefine core[p].tag;
    core[p].tag_count := 0;
    core[p].word      := 0;

    undefine queue[p];

    phy[p].issued      := 0;
    phy[p].ready_view  := true;
    phy[p].credit_view := 0;

    rd[p].go_view     := true;
    rd[p].issued_view := 0;
    rd[p].discard     := false;
    rd[p].returned    := 0;
    rd[p].credits     := 0;

    undefine fifo[p];

    undefine controller[p].queue;
    controller[p].count := 0;
    controller[p].word  := 0;
    controller[p].owed  := POOL;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  core_go    := false;

  for s : slot_t do
    slot[s].busy := false;
    undefine slot[s].fill;
    undefine slot[s].drop;
  endfor;
  undefine order;
  order_count := 0;

  for p : pc_t do
    hit(core[p].queue_end);
    hit(core[p].fifo_end);
    react(core[p].queue_end, core[p].queue_view, true);
    react(core[p].fifo_end, core[p].fifo_view, true);
    core[p].drop_active := true;
    undefine core[p].tag;
    core[p].tag_count := 0;
    core[p].word      := 0;

    -- everything still in flight belongs to the old pages
    for i : 0..QUEUE_DEPTH-1 do
      if !isundefined(queue[p][i].slot) then
        queue[p][i].stale := true;
      endif;
    endfor;
    for i : 0..POOL-1 do
      if i < controller[p].count then
        controller[p].queue[i].stale := true;
      endif;
    endfor;
    for i : 0..FIFO_DEPTH-1 do
      if !isundefined(fifo[p][i].slot) then
        fifo[p][i].stale := true;
      endif;
    endfor;
  endfor;
  hold_crossings();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- The phy side's copies of the rd side are taken at their reset values. The
-- reset synchronizers hold each domain for two cycles after the pin, which
-- lets every copy see the far side in reset.
rule "channel reset asserted"
  !phy_reset | exists p : pc_t do !rd_reset[p] endexists
==>
begin
  phy_reset := true;
  for p : pc_t do
    rd_reset[p] := true;

    hit(phy[p].queue_end);
    react(phy[p].queue_end, phy[p].queue_view, true);
    phy[p].issued      := 0;
    phy[p].ready_view  := false;
    phy[p].credit_view := 0;

    hit(rd[p].fifo_end);
    react(rd[p].fifo_end, rd[p].fifo_view, true);
    rd[p].discard  := true;
    rd[p].returned := 0;
    rd[p].credits  := 0;

    -- the controller forgets every command it holds
    undefine controller[p].queue;
    controller[p].count := 0;
    controller[p].word  := 0;
    controller[p].owed  := POOL;
  endfor;
  hold_crossings();
end;

rule "channel reset released in phy domain"
  phy_reset
==>
begin
  phy_reset := false;
end;

ruleset p : pc_t do
  rule "channel reset released in rd domain"
    rd_reset[p]
  ==>
  begin
    rd_reset[p] := false;
  end;
endruleset;

-- Each end is let go on its own, at any time after one of the two domains
-- has left reset.
ruleset p : pc_t do
  rule "core request end let go"
    core[p].queue_end.held & !queue_reset(p)
  ==>
  begin
    core[p].queue_end.held := false;
  end;

  rule "phy request end let go"
    phy[p].queue_end.held & !queue_reset(p)
  ==>
  begin
    phy[p].queue_end.held := false;
  end;

  rule "core return end let go"
    core[p].fifo_end.held & !fifo_reset(p)
  ==>
  begin
    core[p].fifo_end.held := false;
  end;

  rule "rd return end let go"
    rd[p].fifo_end.held & !fifo_reset(p)
  ==>
  begin
    rd[p].fifo_end.held := false;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Synchronizers
-- -----------------------------------------------------------------------------

-- The full and empty tests of both FIFOs use the far pointer itself. A
-- synchronized copy would only delay them, and an end compares pointers
-- only while it runs, when the far end cannot be clearing its pointer.
--
-- Each domain refreshes all its synchronizer outputs in one step and reacts
-- to what it now sees. Domains refresh in any order and take any number of
-- other steps between refreshes, so a path through two synchronizers may
-- overtake a path through one into another domain. Two signals into one
-- domain are never seen in the opposite order to their changes.

function core_stale() : boolean;
begin
  for p : pc_t do
    if core[p].queue_view != see(phy[p].queue_end) |
       core[p].fifo_view != see(rd[p].fifo_end) |
       core[p].discard_view != rd[p].discard then
      return true;
    endif;
  endfor;
  return false;
end;

function phy_stale() : boolean;
begin
  if phy_active != !core_reset then
    return true;
  endif;
  for p : pc_t do
    if phy[p].queue_view != see(core[p].queue_end) then
      return true;
    endif;
    if !phy_reset &
       (phy[p].ready_view != !rd_reset[p] |
        phy[p].credit_view != rd[p].credits) then
      return true;
    endif;
  endfor;
  return false;
end;

function rd_stale(p : pc_t) : boolean;
begin
  return rd[p].fifo_view != see(core[p].fifo_end) |
         rd[p].go_view != core_go |
         rd[p].issued_view != phy[p].issued;
end;

rule "core synchronizers"
  core_stale()
==>
begin
  for p : pc_t do
    core[p].queue_view   := see(phy[p].queue_end);
    core[p].fifo_view    := see(rd[p].fifo_end);
    core[p].discard_view := rd[p].discard;
    react(core[p].queue_end, core[p].queue_view, core_reset);
    react(core[p].fifo_end, core[p].fifo_view, core_reset);
  endfor;
  follow_crossings();
end;

rule "phy synchronizers"
  phy_stale()
==>
begin
  phy_active := !core_reset;
  for p : pc_t do
    phy[p].queue_view := see(core[p].queue_end);
    react(phy[p].queue_end, phy[p].queue_view, phy_reset);
    if !phy_reset then
      phy[p].ready_view  := !rd_reset[p];
      phy[p].credit_view := rd[p].credits;
    endif;
  endfor;
end;

ruleset p : pc_t do
  rule "rd synchronizers"
    rd_stale(p)
  ==>
  begin
    rd[p].fifo_view   := see(core[p].fifo_end);
    rd[p].go_view     := core_go;
    rd[p].issued_view := phy[p].issued;
    react(rd[p].fifo_end, rd[p].fifo_view, rd_reset[p]);
    if !core_go then
      rd[p].discard := true;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Handshake steps
-- -----------------------------------------------------------------------------

ruleset p : pc_t do
  rule "core request end steps"
    may_step(core[p].queue_end, core[p].queue_view, core_reset)
  ==>
  begin
    step(core[p].queue_end, core_reset);
    if core[p].queue_end.phase = ZERO then
      undefine queue[p];
    endif;
    follow_crossings();
  end;

  rule "phy request end steps"
    may_step(phy[p].queue_end, phy[p].queue_view, phy_reset)
  ==>
  begin
    step(phy[p].queue_end, phy_reset);
  end;

  rule "rd return end steps"
    may_step(rd[p].fifo_end, rd[p].fifo_view, rd_reset[p])
  ==>
  begin
    step(rd[p].fifo_end, rd_reset[p]);
    if rd[p].fifo_end.phase = ZERO then
      undefine fifo[p];
    endif;
  end;

  rule "core return end steps"
    may_step(core[p].fifo_end, core[p].fifo_view, core_reset)
  ==>
  begin
    step(core[p].fifo_end, core_reset);
    follow_crossings();
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Drain and drop control
-- -----------------------------------------------------------------------------

-- core_go rises only after every lane shows discard, so a drained flag left
-- over from before a reset is never taken as the answer.
rule "core_go rises"
  !core_reset & !core_go & channel_running() &
  forall p : pc_t do core[p].discard_view endforall
==>
begin
  core_go := true;
end;

ruleset p : pc_t do
  rule "drop ends"
    !core_reset & core[p].drop_active & channel_running() &
    core[p].tag_count = 0
  ==>
  begin
    core[p].drop_active := false;
  end;

  -- Every command issued before the core reset has returned. Discard falls
  -- only while the lane's FIFO end runs, because the core takes requests as
  -- soon as it sees discard low, and a lane that is still to run a round of
  -- its handshake would then drop the tag of a request that goes on.
  rule "discard ends"
    running(rd[p].fifo_end, rd_reset[p]) & rd[p].discard & rd[p].go_view &
    rd[p].returned = rd[p].issued_view & controller[p].word = 0
  ==>
  begin
    rd[p].discard := false;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Scheduler and request fan-out
-- -----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "credit accepted"
    !slot[s].busy & request_ready()
  ==>
  begin
    slot[s].busy := true;
    order[order_count] := s;
    order_count := order_count + 1;

    for p : pc_t do
      slot[s].fill[p] := 0;
      slot[s].drop[p] := false;

      alias entry : queue[p][core[p].queue_end.ptr % QUEUE_DEPTH] do
        entry.slot  := s;
        entry.stale := false;
      endalias;
      core[p].queue_end.ptr := next_queue(core[p].queue_end.ptr);

      core[p].tag[core[p].tag_count] := s;
      core[p].tag_count := core[p].tag_count + 1;
    endfor;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Command issue
-- -----------------------------------------------------------------------------

ruleset p : pc_t do
  rule "command issued"
    running(phy[p].queue_end, phy_reset) & phy_active &
    phy[p].queue_end.ptr != core[p].queue_end.ptr &
    phy[p].ready_view & available(p) != 0
  ==>
  var
    command : command_t;
  begin
    alias entry : queue[p][phy[p].queue_end.ptr % QUEUE_DEPTH] do
      assert !isundefined(entry.slot) "request queue read an empty entry";
      command := entry;
      undefine entry;
    endalias;
    phy[p].queue_end.ptr := next_queue(phy[p].queue_end.ptr);
    phy[p].issued        := next_count(phy[p].issued);

    alias c : controller[p] do
      if POOL - c.owed - c.count = 0 then
        error "command without a credit";
      endif;
      c.queue[c.count] := command;
      c.count := c.count + 1;
    endalias;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Controller and rd side
-- -----------------------------------------------------------------------------

ruleset p : pc_t do
  -- credits are counted only once the rd side is out of reset
  rule "controller returns a credit"
    !rd_reset[p] & controller[p].owed > 0
  ==>
  begin
    controller[p].owed := controller[p].owed - 1;
    rd[p].credits      := next_count(rd[p].credits);
  endrule;

  -- The return FIFO never fills in the design, because the core reads one
  -- word a cycle. The controller waits instead, so no word is lost here.
  rule "controller returns a word"
    !rd_reset[p] & controller[p].count > 0 &
    (rd[p].discard | !running(rd[p].fifo_end, false) |
     distance(rd[p].fifo_end.ptr, core[p].fifo_end.ptr, FIFO_MODULUS)
       != FIFO_DEPTH)
  ==>
  var
    data : data_t;
    i    : pool_t;
  begin
    alias c : controller[p] do
      data.slot  := c.queue[0].slot;
      data.stale := c.queue[0].stale;
      data.index := c.word;

      if !rd[p].discard & running(rd[p].fifo_end, false) then
        fifo[p][rd[p].fifo_end.ptr % FIFO_DEPTH] := data;
        rd[p].fifo_end.ptr := next_fifo(rd[p].fifo_end.ptr);
      endif;

      -- fragments are counted whether their words are kept or not
      if c.word = WORDS - 1 then
        rd[p].returned := next_count(rd[p].returned);
        i := 0;
        while i + 1 < c.count do
          c.queue[i] := c.queue[i + 1];
          i := i + 1;
        endwhile;
        undefine c.queue[c.count - 1];
        c.count := c.count - 1;
        c.word  := 0;
        c.owed  := c.owed + 1;
      else
        c.word := c.word + 1;
      endif;
    endalias;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Core read side
-- -----------------------------------------------------------------------------

ruleset p : pc_t do
  rule "core reads a word"
    running(core[p].fifo_end, core_reset) & !core[p].drop_active &
    core[p].fifo_end.ptr != rd[p].fifo_end.ptr
  ==>
  var
    data : data_t;
    s    : slot_t;
  begin
    alias entry : fifo[p][core[p].fifo_end.ptr % FIFO_DEPTH] do
      assert !isundefined(entry.slot) "return FIFO read an empty entry";
      data := entry;
      undefine entry;
    endalias;
    core[p].fifo_end.ptr := next_fifo(core[p].fifo_end.ptr);

    assert !data.stale "word of a dropped page entered the return FIFO";
    if core[p].tag_count = 0 then
      error "word returned with no tag outstanding";
    endif;
    s := core[p].tag[0];
    assert data.slot = s "word stored under another tag";
    assert data.index = core[p].word "word out of order";

    slot[s].fill[p] := slot[s].fill[p] + 1;
    if core[p].word = WORDS - 1 then
      pop_tag(p);
    else
      core[p].word := core[p].word + 1;
    endif;
  endrule;

  -- missing words of an outstanding fragment are written as zeros
  rule "core drops an outstanding fragment"
    !core_reset & core[p].drop_active & core[p].tag_count > 0
  ==>
  var
    s : slot_t;
  begin
    s := core[p].tag[0];
    slot[s].fill[p] := WORDS;
    slot[s].drop[p] := true;
    pop_tag(p);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Egress
-- -----------------------------------------------------------------------------

rule "oldest page leaves"
  !core_reset & order_count > 0 & complete(order[0])
==>
var
  s : slot_t;
begin
  s := order[0];
  slot[s].busy := false;
  undefine slot[s].fill;
  undefine slot[s].drop;
  for i : 0..SLOTS-2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  endfor;
  undefine order[order_count - 1];
  order_count := order_count - 1;
endrule;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "no more credits than the pool"
  forall p : pc_t do
    phy[p].ready_view -> available(p) <= POOL
  endforall;

-- the outstanding fragments of a lane are the newest pages, in credit order
invariant "fragments complete in credit order"
  forall p : pc_t do
    core[p].tag_count <= order_count &
    forall i : 0..SLOTS-1 do
      i < core[p].tag_count ->
        core[p].tag[i] = order[order_count - core[p].tag_count + i]
    endforall
  endforall;

liveness "returns to idle"
  idle();
