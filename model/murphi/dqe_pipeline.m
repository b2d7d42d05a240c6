-- =============================================================================
-- dqe_pipeline.m : crossbar, slot table and egress, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- Every rule firing is one core_clk cycle.

const
  LANES        : 2;
  BANKS        : 4;
  HALF_WORDS   : 2;
  WORDS        : 2 * HALF_WORDS;
  SLOTS        : 2;
  SLOT_IDS     : BANKS;
  WINDOW       : 5;
  BEAT_WORDS   : 2;
  BEATS        : LANES * WORDS / BEAT_WORDS;
  PAGE_WORDS   : LANES * WORDS;
  OUT_DEPTH    : 8;
  LANE_BUFFER  : 5;
  START_BOUND  : 8;
  ARRIVAL_SETS : 4;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  lane_t  : 0..LANES-1;
  bank_t  : 0..BANKS-1;
  half_t  : 0..1;
  word_t  : 0..WORDS-1;
  slot_t  : 0..SLOT_IDS-1;
  beat_t  : 0..BEATS-1;
  page_t  : 0..SLOTS-1;

  page_entry_t : record
    slot     : slot_t;
    count    : 0..PAGE_WORDS;
    complete : boolean;
    received : array [lane_t] of 0..WORDS;
    moved    : array [lane_t] of array [word_t] of boolean;
  end;

  word_reg_t : record
    valid : boolean;
    slot  : slot_t;
    word  : word_t;
  end;

  read_reg_t : record
    valid : boolean;
    slot  : slot_t;
    beat  : beat_t;
  end;

  request_t : record
    valid : boolean;
    slot  : slot_t;
    word  : word_t;
  end;

  column_t : 0..BANKS-1;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  page         : array [page_t] of page_entry_t;
  page_count   : 0..SLOTS;

  held         : array [lane_t] of array [0..WINDOW-1] of request_t;
  grant        : array [lane_t] of word_reg_t;
  grant_before : array [lane_t] of word_reg_t;
  write        : array [lane_t] of word_reg_t;

  read         : array [0..2] of read_reg_t;
  sram_out     : read_reg_t;
  out_count    : 0..OUT_DEPTH;
  popped       : boolean;

  egress_page  : 0..SLOTS;
  egress_beat  : beat_t;

  start_timer  : 0..START_BOUND;
  start_slot   : slot_t;

-- -----------------------------------------------------------------------------
-- Bank mapping
-- -----------------------------------------------------------------------------

function bank_of(s : slot_t; lane : lane_t; w : word_t) : bank_t;
begin
  return (w + lane + s) % BANKS;
end;

function half_of(w : word_t) : half_t;
begin
  return w / HALF_WORDS;
end;

function beat_lane(j : beat_t) : lane_t;
begin
  return j / (WORDS / BEAT_WORDS);
end;

function beat_word(j : beat_t; i : 0..BEAT_WORDS-1) : word_t;
begin
  return (j % (WORDS / BEAT_WORDS)) * BEAT_WORDS + i;
end;

-- an egress read of slot s, beat j covers this SRAM
function read_hits(r : read_reg_t; s : slot_t; lane : lane_t;
                   w : word_t) : boolean;
begin
  if !r.valid then
    return false;
  endif;
  for i : 0..BEAT_WORDS-1 do
    if bank_of(r.slot, beat_lane(r.beat), beat_word(r.beat, i)) =
         bank_of(s, lane, w) &
       half_of(beat_word(r.beat, i)) = half_of(w) then
      return true;
    endif;
  endfor;
  return false;
end;

-- -----------------------------------------------------------------------------
-- Lane buffer
-- -----------------------------------------------------------------------------

function find_page(s : slot_t) : page_t;
begin
  for p : page_t do
    if p < page_count & page[p].slot = s then
      return p;
    endif;
  endfor;
  error "slot not in flight";
end;

function occupancy(lane : lane_t) : 0..SLOTS*WORDS;
var
  n : 0..SLOTS*WORDS;
begin
  n := 0;
  for p : page_t do
    if p < page_count then
      for w : word_t do
        if w < page[p].received[lane] & !page[p].moved[lane][w] then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

-- the oldest words still in the lane buffer, up to the window size
procedure fill_window(lane : lane_t;
                      var window : array [0..WINDOW-1] of request_t);
var
  n : 0..WINDOW;
begin
  n := 0;
  for p : page_t do
    if p < page_count then
      for w : word_t do
        if n < WINDOW & w < page[p].received[lane] &
           !page[p].moved[lane][w] then
          window[n].valid := true;
          window[n].slot  := page[p].slot;
          window[n].word  := w;
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for k : 0..WINDOW-1 do
    if k >= n then
      window[k].valid := false;
      undefine window[k].slot;
      undefine window[k].word;
    endif;
  endfor;
end;

function can_arrive(lane : lane_t) : boolean;
begin
  for p : page_t do
    if p < page_count then
      if page[p].received[lane] < WORDS then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function slot_free(x : 0..SLOT_IDS) : boolean;
begin
  for p : page_t do
    if p < page_count then
      if page[p].slot = x then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- ARRIVAL_SETS is 2 ** LANES, one bit per lane
function arrives(set : 0..ARRIVAL_SETS-1; lane : lane_t) : boolean;
var
  x : 0..ARRIVAL_SETS-1;
begin
  x := set;
  for l : lane_t do
    if l = lane then
      return x % 2 = 1;
    endif;
    x := x / 2;
  endfor;
  return false;
end;

-- Slot numbers only set the bank rotation, and the first diagonal counts from
-- the oldest page's slot, so every state is stored with that page in slot 0.
procedure rotate(var x : slot_t; delta : slot_t);
begin
  if !isundefined(x) then
    x := (x + SLOT_IDS - delta) % SLOT_IDS;
  endif;
end;

procedure normalize();
var
  delta : slot_t;
begin
  if page_count > 0 then
    delta := page[0].slot;
    for p : page_t do
      if p < page_count then
        rotate(page[p].slot, delta);
      endif;
    endfor;
    for l : lane_t do
      for k : 0..WINDOW-1 do
        rotate(held[l][k].slot, delta);
      endfor;
      rotate(grant[l].slot, delta);
      rotate(grant_before[l].slot, delta);
      rotate(write[l].slot, delta);
    endfor;
    for i : 0..2 do
      rotate(read[i].slot, delta);
    endfor;
    rotate(sram_out.slot, delta);
    rotate(start_slot, delta);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "after reset"
begin
  undefine page;
  page_count := 0;
  for lane : lane_t do
    for k : 0..WINDOW-1 do
      held[lane][k].valid := false;
      undefine held[lane][k].slot;
      undefine held[lane][k].word;
    endfor;
    grant[lane].valid := false;
    undefine grant[lane].slot;
    undefine grant[lane].word;
    grant_before[lane].valid := false;
    undefine grant_before[lane].slot;
    undefine grant_before[lane].word;
    write[lane].valid := false;
    undefine write[lane].slot;
    undefine write[lane].word;
  endfor;
  for i : 0..2 do
    read[i].valid := false;
    undefine read[i].slot;
    undefine read[i].beat;
  endfor;
  sram_out.valid := false;
  undefine sram_out.slot;
  undefine sram_out.beat;
  out_count   := 0;
  popped      := false;
  egress_page := 0;
  egress_beat := 0;
  undefine start_timer;
  undefine start_slot;
end;

-- -----------------------------------------------------------------------------
-- One core cycle
-- -----------------------------------------------------------------------------

-- Inputs of the cycle: a word on each lane (arrivals, one bit per lane),
-- egr_ready and a credit with the slot it takes (SLOT_IDS for none). Only
-- SLOTS pages are in flight, but a page may take any slot number, so every
-- bank offset between two pages of different slots is reached. The first
-- page after idle takes slot 0, which normalize() would make of any other
-- choice.

ruleset arrivals : 0..ARRIVAL_SETS-1;
        ready    : boolean;
        credit   : 0..SLOT_IDS do
rule "cycle"
  (credit = SLOT_IDS |
   page_count < SLOTS & slot_free(credit) & (page_count > 0 | credit = 0)) &
  (!ready | out_count > 0) &
  forall l : lane_t do arrives(arrivals, l) -> can_arrive(l) endforall
==>
var
  written       : array [bank_t] of boolean;
  accessed      : array [bank_t] of array [half_t] of boolean;
  next_grant    : array [lane_t] of word_reg_t;
  next_write    : array [lane_t] of word_reg_t;
  decision      : read_reg_t;
  retired       : boolean;
  in_flight     : 0..OUT_DEPTH+5;
  complete_next : array [page_t] of boolean;
  offered       : array [lane_t] of array [0..WINDOW-1] of boolean;
  request_bank  : array [lane_t] of array [0..WINDOW-1] of bank_t;
  oldest        : array [lane_t] of 0..WINDOW;
  open          : boolean;
  row_free      : array [lane_t] of boolean;
  column_free   : array [column_t] of boolean;
  first_free    : boolean;
  cell          : 0..WINDOW;
  row           : 0..BANKS-1;
  c             : column_t;
  can_decide    : boolean;
  p             : page_t;
  b             : bank_t;
  h             : half_t;
  s             : slot_t;
  w             : word_t;
  last_write    : boolean;
  arrived       : boolean;
  diagonal      : bank_t;
begin
  -- The read decision sees registered state only: the complete flag, one
  -- cycle behind the word count, and egr_ready, so an entry freed by last
  -- cycle's pop still counts as taken.
  can_decide := false;
  if egress_page < page_count then
    can_decide := page[egress_page].complete;
  endif;
  for q : page_t do
    if q < page_count then
      complete_next[q] := page[q].count = PAGE_WORDS;
    endif;
  endfor;
  in_flight := out_count;
  if popped then
    in_flight := in_flight + 1;
  endif;
  for i : 0..2 do
    if read[i].valid then
      in_flight := in_flight + 1;
    endif;
  endfor;
  if sram_out.valid then
    in_flight := in_flight + 1;
  endif;

  -- The first diagonal steps with every word written, not with every cycle.
  -- A cycle count in the state, or a free choice of diagonal, takes the run
  -- past its time limit.
  diagonal := 0;
  for q : page_t do
    if q < page_count then
      diagonal := (diagonal + page[q].count) % BANKS;
    endif;
  endfor;

  -- bank writes of this cycle
  for x : bank_t do
    written[x] := false;
    for y : half_t do
      accessed[x][y] := false;
    endfor;
  endfor;
  if read[0].valid then
    for i : 0..BEAT_WORDS-1 do
      b := bank_of(read[0].slot, beat_lane(read[0].beat),
                   beat_word(read[0].beat, i));
      h := half_of(beat_word(read[0].beat, i));
      assert !accessed[b][h] "two reads of one SRAM in a cycle";
      accessed[b][h] := true;
    endfor;
  endif;

  last_write := false;
  for l : lane_t do
    if write[l].valid then
      b := bank_of(write[l].slot, l, write[l].word);
      h := half_of(write[l].word);
      assert !written[b] "two writes to one bank in a cycle";
      assert !accessed[b][h] "granted write blocked by an egress read";
      written[b]     := true;
      accessed[b][h] := true;

      p := find_page(write[l].slot);
      page[p].count := page[p].count + 1;
      if page[p].count = PAGE_WORDS & p = egress_page & p = 0 &
         !read[0].valid & !read[1].valid & !read[2].valid &
         !sram_out.valid & out_count = 0 then
        last_write := true;
        s := page[p].slot;
      endif;
    endif;
  endfor;

  -- egress read of this cycle and the page it retires
  retired := false;
  if read[0].valid then
    p := find_page(read[0].slot);
    assert p = 0 "egress read a page out of credit order";
    assert page[p].count = PAGE_WORDS "egress read a page with a word missing";
    if read[0].beat = BEATS - 1 then
      retired := true;
    endif;
  endif;

  -- output FIFO, egr_ready taken straight from the pin
  popped := ready & out_count > 0;
  if popped then
    out_count := out_count - 1;
  endif;
  if sram_out.valid then
    assert out_count < OUT_DEPTH "output FIFO overflow";
    out_count := out_count + 1;
    if !isundefined(start_slot) then
      if sram_out.slot = start_slot & sram_out.beat = 0 then
        assert start_timer < START_BOUND "first beat later than the bound";
        undefine start_timer;
        undefine start_slot;
      endif;
    endif;
  endif;
  sram_out := read[0];

  -- The arbiter works on the requests held from the cycle before, which
  -- may still name the grants of the last two cycles. Both are masked, and
  -- a word whose SRAM egress reads in two cycles is blocked.
  for x : lane_t do
    oldest[x] := WINDOW;
    for k : 0..WINDOW-1 do
      alias r : held[x][k] do
        open := r.valid;
        if open & grant[x].valid then
          if r.slot = grant[x].slot & r.word = grant[x].word then
            open := false;
          endif;
        endif;
        if open & grant_before[x].valid then
          if r.slot = grant_before[x].slot & r.word = grant_before[x].word then
            open := false;
          endif;
        endif;
        offered[x][k] := false;
        if open then
          offered[x][k] := !read_hits(read[2], r.slot, x, r.word);
          request_bank[x][k] := bank_of(r.slot, x, r.word);
          if oldest[x] = WINDOW then
            oldest[x] := k;
          endif;
        endif;
      endalias;
    endfor;
  endfor;

  for x : lane_t do
    row_free[x] := true;
    next_grant[x].valid := false;
    undefine next_grant[x].slot;
    undefine next_grant[x].word;
  endfor;

  -- first pass: each lane offers its oldest open word alone, and each
  -- column takes the first lane on the diagonals (lane c, c-1, ...)
  for y : column_t do
    column_free[y] := true;
    first_free := true;
    b := (y + diagonal) % BANKS;
    for wave : 0..BANKS-1 do
      row := (y + BANKS - wave) % BANKS;
      if row < LANES then
        if oldest[row] < WINDOW then
          if offered[row][oldest[row]] then
            if request_bank[row][oldest[row]] = b then
              column_free[y] := false;
              if first_free then
                first_free := false;
                row_free[row] := false;
                next_grant[row].valid := true;
                next_grant[row].slot  := held[row][oldest[row]].slot;
                next_grant[row].word  := held[row][oldest[row]].word;
              endif;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- second pass: wavefront over the lanes and columns still free, oldest
  -- open word first within a cell
  for wave : 0..BANKS-1 do
    for x : lane_t do
      c := (x + wave) % BANKS;
      b := (c + diagonal) % BANKS;
      if row_free[x] & column_free[c] then
        cell := WINDOW;
        for k : 0..WINDOW-1 do
          if cell = WINDOW & offered[x][k] then
            if request_bank[x][k] = b then
              cell := k;
            endif;
          endif;
        endfor;
        if cell < WINDOW then
          row_free[x]    := false;
          column_free[c] := false;
          next_grant[x].valid := true;
          next_grant[x].slot  := held[x][cell].slot;
          next_grant[x].word  := held[x][cell].word;
        endif;
      endif;
    endfor;
  endfor;

  -- requests of this cycle into the request stage, taken before the lanes
  -- move or receive a word
  for x : lane_t do
    fill_window(x, held[x]);
  endfor;

  -- each lane moves the word granted last cycle into its write register
  for l : lane_t do
    next_write[l].valid := false;
    undefine next_write[l].slot;
    undefine next_write[l].word;
    if grant[l].valid then
      p := find_page(grant[l].slot);
      w := grant[l].word;
      assert w < page[p].received[l] "grant of a word not yet received";
      assert !page[p].moved[l][w] "word granted twice";
      page[p].moved[l][w] := true;
      next_write[l] := grant[l];
    endif;
  endfor;
  grant_before := grant;
  grant        := next_grant;
  write        := next_write;

  -- lane arrivals, in word order over the lane's fragments
  for l : lane_t do
    arrived := !arrives(arrivals, l);
    for q : page_t do
      if !arrived & q < page_count then
        if page[q].received[l] < WORDS then
          page[q].received[l] := page[q].received[l] + 1;
          arrived := true;
        endif;
      endif;
    endfor;
    assert occupancy(l) <= LANE_BUFFER "lane buffer overflow";
  endfor;

  -- egress read decision for cycle t+3, against a free output entry
  decision.valid := false;
  undefine decision.slot;
  undefine decision.beat;
  if can_decide then
    if in_flight < OUT_DEPTH then
      decision.valid := true;
      decision.slot  := page[egress_page].slot;
      decision.beat  := egress_beat;
      if egress_beat = BEATS - 1 then
        egress_beat := 0;
        egress_page := egress_page + 1;
      else
        egress_beat := egress_beat + 1;
      endif;
    endif;
  endif;
  read[0] := read[1];
  read[1] := read[2];
  read[2] := decision;

  -- scheduler
  if credit != SLOT_IDS then
    page[page_count].slot     := credit;
    page[page_count].count    := 0;
    page[page_count].complete := false;
    complete_next[page_count] := false;
    for l : lane_t do
      page[page_count].received[l] := 0;
      for x : word_t do
        page[page_count].moved[l][x] := false;
      endfor;
    endfor;
    page_count := page_count + 1;
  endif;

  for q : page_t do
    if q < page_count then
      page[q].complete := complete_next[q];
    endif;
  endfor;

  -- the slot is free once its last beat is read
  if retired then
    for q : 0..SLOTS-2 do
      if q + 1 < page_count then
        page[q] := page[q + 1];
      endif;
    endfor;
    undefine page[page_count - 1];
    page_count  := page_count - 1;
    egress_page := egress_page - 1;
  endif;

  -- Count cycles from the last bank write of a page that finds egress idle.
  -- Its first beat, shown the cycle after it enters the output FIFO, must
  -- appear by cycle W + START_BOUND.
  if !isundefined(start_timer) then
    start_timer := start_timer + 1;
    assert start_timer < START_BOUND "first beat later than the bound";
  endif;
  if last_write then
    start_timer := 1;
    start_slot  := s;
  endif;

  -- Clear what the next cycle cannot read, so that equal states merge.
  -- popped only counts when it decides whether a read finds a free entry,
  -- and the SRAM output's slot and beat only matter to a first-beat check.
  if isundefined(start_slot) then
    undefine sram_out.slot;
    undefine sram_out.beat;
  endif;
  in_flight := out_count;
  for i : 0..2 do
    if read[i].valid then
      in_flight := in_flight + 1;
    endif;
  endfor;
  if sram_out.valid then
    in_flight := in_flight + 1;
  endif;
  if egress_page = page_count | in_flight != OUT_DEPTH - 1 then
    popped := false;
  elsif !page[egress_page].complete then
    popped := false;
  endif;

  normalize();
endrule;
endruleset;
