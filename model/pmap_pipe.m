-- =========================================================================
-- pmap_pipe.m  Slice update pipeline, cycle by cycle
-- =========================================================================

const
  LANES       : 2;
  BANKS       : 2;

  -- word w at address 0 of bank w
  WORDS       : BANKS;
  SCORE_MAX   : 2;
  WEIGHT_MAX  : 1;
  AGE_LIMIT   : 1;
  -- Only the tracked word carries a record. The others hold a foreign
  -- value, so a forward from the wrong word shows in the result.
  TRACKED     : 0;

  DECAY       : 1;

  -- issue choices per lane: idle, maintenance, a detection on another
  -- word, or a detection of some weight on the tracked word
  IDLE        : 0;
  MAINTAIN    : 1;
  CHOICES     : WORDS + WEIGHT_MAX + 1;

  -- checker switches for the deliberate faults
  FORWARD_WRITE_REGISTER : true;
  HOLD_AGED_BANK         : true;

type
  lane_t    : scalarset(LANES);
  word_t    : 0..WORDS-1;
  bank_t    : 0..BANKS-1;
  score_t   : 0..SCORE_MAX;
  weight_t  : 1..WEIGHT_MAX;
  choice_t  : 0..CHOICES-1;
  wait_t    : 0..AGE_LIMIT+2;
  kind_t    : enum { DETECT, SWEEP };
  choice_list_t : array [lane_t] of choice_t;

  record_t : record
    foreign  : boolean;
    score    : score_t;
  end;

  operation_t : record
    valid  : boolean;
    kind   : kind_t;
    word   : word_t;
    weight : weight_t;
    expect : record_t;
  end;

  lane_state_t : record
    issue     : operation_t;
    read      : operation_t;
    data      : operation_t;
    update    : operation_t;
    write     : operation_t;
    bank_data : record_t;
    read_data : record_t;
    result    : record_t;
    held      : boolean;
    held_word : word_t;
    held_data : record_t;
  end;

  maintenance_t : record
    valid : boolean;
    kind  : kind_t;
    word  : word_t;
    wait  : wait_t;
  end;

var
  lane      : array [lane_t] of lane_state_t;
  bank      : array [word_t] of record_t;
  pending   : maintenance_t;
  shadow    : array [word_t] of record_t;
  committed : array [word_t] of record_t;

-- =========================================================================
-- Record arithmetic
-- =========================================================================

function bank_of (w : word_t) : bank_t;
begin
  return w % BANKS;
end;

function cleared (foreign : boolean) : record_t;
var r : record_t;
begin
  r.foreign := foreign;
  r.score := 0;
  return r;
end;

function apply (kind : kind_t; weight : weight_t; old : record_t) : record_t;
var r : record_t;
var swept : score_t;
begin
  r := old;
  if old.foreign then
    return r;
  end;
  switch kind
  case DETECT:
    r.score := (old.score + weight > SCORE_MAX) ? SCORE_MAX : old.score + weight;
  case SWEEP:
    swept := (old.score > DECAY) ? old.score - DECAY : 0;
    r.score := swept;
  end;
  return r;
end;

-- =========================================================================
-- Issue rules
-- =========================================================================

function choice_word (c : choice_t) : word_t;
begin
  if c = MAINTAIN then
    return pending.word;
  end;
  if c <= WORDS then
    return c - 1;
  end;
  return TRACKED;
end;

function choice_weight (c : choice_t) : weight_t;
begin
  return (c > WORDS) ? c - WORDS : 1;
end;

function issued (w : word_t) : boolean;
begin
  return exists l : lane_t do lane[l].issue.valid & lane[l].issue.word = w end;
end;

function issued_elsewhere (w : word_t; l : lane_t) : boolean;
begin
  return exists m : lane_t do
    m != l & lane[m].issue.valid & lane[m].issue.word = w
  end;
end;

function issued_maintenance (w : word_t) : boolean;
begin
  return exists l : lane_t do
    lane[l].issue.valid & lane[l].issue.word = w & lane[l].issue.kind != DETECT
  end;
end;

-- lane a takes choice ca, the other lane cb
function choices (a : lane_t; ca : choice_t; cb : choice_t) : choice_list_t;
var choice : choice_list_t;
begin
  for l : lane_t do
    choice[l] := (l = a) ? ca : cb;
  end;
  return choice;
end;

function legal (choice : choice_list_t) : boolean;
var maintained : boolean;
var w : word_t;
begin
  if !pending.valid & exists l : lane_t do choice[l] = MAINTAIN end then
    return false;
  end;
  maintained := false;
  for l : lane_t do
    if choice[l] != IDLE then
      if choice[l] = MAINTAIN then
        if maintained then return false; end;
        maintained := true;
        if issued(pending.word) then return false; end;
      end;
      w := choice_word(choice[l]);

      -- distinct banks
      for m : lane_t do
        if m != l & choice[m] != IDLE & bank_of(choice_word(choice[m])) = bank_of(w) then
          return false;
        end;
      end;

      -- idle cycle after maintenance
      if issued_maintenance(w) then return false; end;

      -- same lane as the previous cycle
      if issued_elsewhere(w, l) then return false; end;

      -- aged maintenance holds its bank
      if choice[l] != MAINTAIN & pending.valid & pending.wait >= AGE_LIMIT
         & HOLD_AGED_BANK & bank_of(w) = bank_of(pending.word) then
        return false;
      end;
    end;
  end;

  -- aged maintenance issues as soon as its word allows
  if pending.valid & pending.wait >= AGE_LIMIT & !maintained & !issued(pending.word) then
    return false;
  end;
  return true;
end;

-- =========================================================================
-- Start state
-- =========================================================================

startstate "reset"
  for w : word_t do
    bank[w] := cleared(w != TRACKED);
    shadow[w] := cleared(w != TRACKED);
    committed[w] := cleared(w != TRACKED);
  end;
  for l : lane_t do
    undefine lane[l];
    lane[l].issue.valid := false;
    lane[l].read.valid := false;
    lane[l].data.valid := false;
    lane[l].update.valid := false;
    lane[l].write.valid := false;
    lane[l].held := false;
  end;
  undefine pending;
  pending.valid := false;
end;

-- =========================================================================
-- Sweep presents a maintenance operation
-- =========================================================================

rule "maintenance request"
  !pending.valid
==>
  pending.valid := true;
  pending.kind := SWEEP;
  pending.word := TRACKED;
  pending.wait := 0;
end;

-- =========================================================================
-- One core clock edge
-- =========================================================================

ruleset a : lane_t; ca : choice_t; cb : choice_t do
  rule "clock"
    legal(choices(a, ca, cb))
  ==>
  var choice : choice_list_t;
  var next : array [lane_t] of lane_state_t;
  var value : record_t;
  var w : word_t;
  begin
    choice := choices(a, ca, cb);
    next := lane;

    for l : lane_t do
      alias this : lane[l] do

      -- R: bank captures the read address, old word on a same-edge write
      if this.read.valid then
        next[l].bank_data := bank[this.read.word];
      else
        undefine next[l].bank_data;
      end;

      -- D: write register (k=3), overridden by a result register (k=2)
      if this.data.valid then
        value := this.bank_data;
        if FORWARD_WRITE_REGISTER then
          for m : lane_t do
            if lane[m].held & lane[m].held_word = this.data.word then
              value := lane[m].held_data;
            end;
          end;
        end;
        for m : lane_t do
          if lane[m].write.valid & lane[m].write.word = this.data.word then
            value := lane[m].result;
          end;
        end;
        next[l].read_data := value;
      else
        undefine next[l].read_data;
      end;

      -- U: update loop, own result register for k=1
      if this.update.valid then
        if this.write.valid & this.write.word = this.update.word then
          value := this.result;
        else
          value := this.read_data;
        end;
        value := apply(this.update.kind, this.update.weight, value);
        assert value = this.update.expect "result differs from issue order";
        next[l].result := value;
        committed[this.update.word] := value;
      else
        undefine next[l].result;
      end;

      -- W: bank write, word moves to write register
      if this.write.valid then
        next[l].held := true;
        next[l].held_word := this.write.word;
        next[l].held_data := this.result;
      else
        next[l].held := false;
        undefine next[l].held_word;
        undefine next[l].held_data;
      end;

      -- stage advance
      next[l].write := this.update;
      next[l].update := this.data;
      next[l].data := this.read;
      next[l].read := this.issue;

      end;
    end;

    -- bank writes land after the reads above
    for l : lane_t do
      if lane[l].write.valid then
        bank[lane[l].write.word] := lane[l].result;
      end;
    end;

    -- I: new issue register, applied to the shadow in issue order
    for l : lane_t do
      undefine next[l].issue;
      next[l].issue.valid := false;
      if choice[l] != IDLE then
        w := choice_word(choice[l]);
        next[l].issue.valid := true;
        next[l].issue.word := w;
        if choice[l] = MAINTAIN then
          next[l].issue.kind := pending.kind;
          next[l].issue.weight := 1;
        else
          next[l].issue.kind := DETECT;
          next[l].issue.weight := choice_weight(choice[l]);
        end;
        shadow[w] := apply(next[l].issue.kind, next[l].issue.weight, shadow[w]);
        next[l].issue.expect := shadow[w];
      end;
    end;

    -- sweep wait counter
    if pending.valid then
      if exists l : lane_t do choice[l] = MAINTAIN end then
        undefine pending;
        pending.valid := false;
      else
        pending.wait := pending.wait + 1;
      end;
    end;

    -- idle fields stay undefined
    for l : lane_t do
      if !next[l].issue.valid then undefine next[l].issue; next[l].issue.valid := false; end;
      if !next[l].read.valid then undefine next[l].read; next[l].read.valid := false; end;
      if !next[l].data.valid then undefine next[l].data; next[l].data.valid := false; end;
      if !next[l].update.valid then undefine next[l].update; next[l].update.valid := false; end;
      if !next[l].write.valid then undefine next[l].write; next[l].write.valid := false; end;
    end;
    lane := next;
  end;
end;

-- =========================================================================
-- Properties
-- =========================================================================

invariant "one operation per bank and stage"
  forall l : lane_t do forall m : lane_t do
    l = m |
    ((!lane[l].issue.valid | !lane[m].issue.valid
      | bank_of(lane[l].issue.word) != bank_of(lane[m].issue.word))
     & (!lane[l].read.valid | !lane[m].read.valid
      | bank_of(lane[l].read.word) != bank_of(lane[m].read.word))
     & (!lane[l].data.valid | !lane[m].data.valid
      | bank_of(lane[l].data.word) != bank_of(lane[m].data.word))
     & (!lane[l].write.valid | !lane[m].write.valid
      | bank_of(lane[l].write.word) != bank_of(lane[m].write.word)))
  end end;

-- result register, then write register, then the bank
invariant "memory and results in flight match issue order"
  forall w : word_t do
    (exists l : lane_t do lane[l].write.valid & lane[l].write.word = w end)
      ? (exists l : lane_t do
           lane[l].write.valid & lane[l].write.word = w & lane[l].result = committed[w]
         end)
      : ((exists l : lane_t do lane[l].held & lane[l].held_word = w end)
          ? (exists l : lane_t do
               lane[l].held & lane[l].held_word = w & lane[l].held_data = committed[w]
             end)
          : bank[w] = committed[w])
  end;

invariant "drained words match the shadow"
  forall w : word_t do
    (exists l : lane_t do
       (lane[l].issue.valid & lane[l].issue.word = w)
       | (lane[l].read.valid & lane[l].read.word = w)
       | (lane[l].data.valid & lane[l].data.word = w)
       | (lane[l].update.valid & lane[l].update.word = w)
     end)
    | committed[w] = shadow[w]
  end;

invariant "maintenance waits a bounded time"
  !pending.valid | pending.wait <= AGE_LIMIT + 1;
