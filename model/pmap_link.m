-- =========================================================================
-- pmap_link.m  Credit link, marker barrier and sweep credits
-- =========================================================================

const
  SLICES          : 2;
  LANES           : 2;
  DEPTH           : 2;
  LINK_STAGES     : 1;
  RETURN_STAGES   : 1;
  SWEEP_CREDITS   : 2;
  COLLECT_DEPTH   : 2;
  EPOCHS          : 3;

  -- columns between the sweep pointer and the sweep end, scaled from 127
  SWEEP_AHEAD     : 2;

  -- false gives the plan as first written
  CREDIT_QUEUE    : true;
  MARKER_WAITS    : true;

  -- checker switch for the deliberate fault
  BARRIER_ALL_HEADS : true;

type
  slice_t   : 0..SLICES-1;
  lane_t    : 0..LANES-1;
  epoch_t   : 0..EPOCHS-1;
  count_t   : 0..DEPTH;
  kind_t    : enum { NONE, DETECTION, MARKER };

  report_t : record
    kind    : kind_t;
    epoch   : epoch_t;
  end;

  fifo_t : record
    entry : array [0..DEPTH-1] of report_t;
    count : count_t;
  end;

  slice_state_t : record
    fifo      : array [lane_t] of fifo_t;
    owed      : array [lane_t] of 0..DEPTH;
    scheduled : 0..SWEEP_AHEAD+1;
    credits   : 0..SWEEP_CREDITS;
  end;

  -- ingress beat choice per lane
  beat_t    : 0..SLICES+1;

var
  decode       : array [lane_t] of report_t;
  target       : array [lane_t] of slice_t;
  counter      : array [slice_t] of array [lane_t] of count_t;
  epoch        : epoch_t;
  link         : array [1..LINK_STAGES] of array [slice_t] of array [lane_t] of report_t;
  returning    : array [1..RETURN_STAGES] of array [slice_t] of array [lane_t] of boolean;
  result       : array [1..RETURN_STAGES] of array [slice_t] of boolean;
  sweep_credit : array [1..LINK_STAGES] of array [slice_t] of boolean;
  slice        : array [slice_t] of slice_state_t;
  collect      : array [slice_t] of 0..COLLECT_DEPTH;

-- =========================================================================
-- Functions
-- =========================================================================

function empty_report () : report_t;
var r : report_t;
begin
  undefine r;
  r.kind := NONE;
  return r;
end;

procedure push (var f : fifo_t; r : report_t);
begin
  assert f.count < DEPTH "report into a full FIFO";
  f.entry[f.count] := r;
  f.count := f.count + 1;
end;

procedure pop (var f : fifo_t);
begin
  assert f.count > 0 "pop of an empty FIFO";
  for i : 0..DEPTH-2 do
    f.entry[i] := f.entry[i+1];
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
  f.entry[f.count].kind := NONE;
end;

function head (f : fifo_t) : kind_t;
begin
  return (f.count = 0) ? NONE : f.entry[0].kind;
end;

-- a detection sent ahead of the marker with this epoch
function earlier (r : report_t; e : epoch_t) : boolean;
begin
  return r.kind = DETECTION & r.epoch = (e + EPOCHS - 1) % EPOCHS;
end;

function marker_ready (s : slice_t) : boolean;
var all_heads : boolean;
begin
  all_heads := forall l : lane_t do head(slice[s].fifo[l]) = MARKER end;
  if BARRIER_ALL_HEADS then
    return all_heads;
  end;
  return head(slice[s].fifo[0]) = MARKER;
end;

-- a marker waits until the columns of earlier markers are swept
function marker_blocked (s : slice_t) : boolean;
begin
  return MARKER_WAITS & slice[s].scheduled > 0;
end;

-- =========================================================================
-- Start state
-- =========================================================================

startstate "reset"
  for l : lane_t do
    decode[l] := empty_report();
    undefine target[l];
  end;
  for s : slice_t do
    for l : lane_t do
      counter[s][l] := DEPTH;
      slice[s].owed[l] := 0;
      slice[s].fifo[l].count := 0;
      for i : 0..DEPTH-1 do
        slice[s].fifo[l].entry[i] := empty_report();
      end;
      for k : 1..LINK_STAGES do
        link[k][s][l] := empty_report();
      end;
      for k : 1..RETURN_STAGES do
        returning[k][s][l] := false;
      end;
    end;
    for k : 1..RETURN_STAGES do
      result[k][s] := false;
    end;
    for k : 1..LINK_STAGES do
      sweep_credit[k][s] := false;
    end;
    slice[s].scheduled := 0;
    slice[s].credits := SWEEP_CREDITS;
    collect[s] := 0;
  end;
  epoch := 0;
end;

-- =========================================================================
-- Ingress offers a beat
-- =========================================================================

-- per lane: 0 none, 1..SLICES detection to slice b-1, SLICES+1 marker
ruleset b0 : beat_t; b1 : beat_t do
  rule "beat"
    decode[0].kind = NONE & decode[1].kind = NONE
    & (b0 != 0 | b1 != 0) & b1 != SLICES+1
  ==>
    if b0 = SLICES+1 then
      decode[0].kind := MARKER;
    elsif b0 != 0 then
      decode[0].kind := DETECTION;
      target[0] := b0 - 1;
    end;
    if b1 != 0 then
      decode[1].kind := DETECTION;
      target[1] := b1 - 1;
    end;
  end;
end;

-- =========================================================================
-- One core clock edge
-- =========================================================================

-- hold: the last lane's detection head waits on a bank, per slice
-- discard: an unqualified report on the last lane is dropped at the
-- FIFO write, in slice discard-1 or in none
-- ready: the plot side takes a column
ruleset hold0 : boolean; hold1 : boolean; discard : 0..SLICES; ready : boolean do
  rule "clock"
    true
  ==>
  var pops : array [slice_t] of array [lane_t] of boolean;
  var discards : array [slice_t] of array [lane_t] of boolean;
  var freed : array [slice_t] of array [lane_t] of 0..2;
  var arriving : array [slice_t] of array [lane_t] of report_t;
  var sent : boolean;
  var stage : 0..LINK_STAGES+RETURN_STAGES;
  var m : report_t;
  begin
    for l : lane_t do
      pops[0][l] := !hold0 | l != LANES-1;
      pops[1][l] := !hold1 | l != LANES-1;
    end;
    for s : slice_t do
      for l : lane_t do
        discards[s][l] := discard = s + 1 & l = LANES-1;
      end;
    end;

    -- sweep credits reach the slices
    for s : slice_t do
      if sweep_credit[LINK_STAGES][s] then
        assert slice[s].credits < SWEEP_CREDITS "sweep credit the slice does not expect";
        slice[s].credits := slice[s].credits + 1;
      end;
    end;
    stage := LINK_STAGES;
    while stage > 1 do
      sweep_credit[stage] := sweep_credit[stage-1];
      stage := stage - 1;
    end;
    for s : slice_t do
      sweep_credit[1][s] := false;
    end;

    -- credit returns reach the counters
    for s : slice_t do
      for l : lane_t do
        if returning[RETURN_STAGES][s][l] then
          assert counter[s][l] < DEPTH "credit return the counter does not expect";
          counter[s][l] := counter[s][l] + 1;
        end;
      end;
    end;

    -- sweep results reach collect
    for s : slice_t do
      if result[RETURN_STAGES][s] then
        assert collect[s] < COLLECT_DEPTH "sweep result into a full collect FIFO";
        collect[s] := collect[s] + 1;
      end;
    end;

    -- collect reads one column of every slice
    if ready & forall s : slice_t do collect[s] > 0 end then
      for s : slice_t do
        collect[s] := collect[s] - 1;
        sweep_credit[1][s] := true;
      end;
    end;

    stage := RETURN_STAGES;
    while stage > 1 do
      returning[stage] := returning[stage-1];
      result[stage] := result[stage-1];
      stage := stage - 1;
    end;

    -- slice: FIFO heads, marker barrier, column sweep
    for s : slice_t do
      alias this : slice[s] do
      for l : lane_t do
        freed[s][l] := 0;
      end;

      if marker_ready(s) then
        if !marker_blocked(s) then
          m := this.fifo[0].entry[0];
          for l : lane_t do
            for i : 0..DEPTH-1 do
              assert !earlier(this.fifo[l].entry[i], m.epoch)
                "marker acts ahead of an earlier detection";
            end;
            for k : 1..LINK_STAGES do
              assert !earlier(link[k][s][l], m.epoch)
                "marker acts ahead of an earlier detection";
            end;
            pop(this.fifo[l]);
            freed[s][l] := freed[s][l] + 1;
          end;
          this.scheduled := this.scheduled + 1;
          assert this.scheduled <= SWEEP_AHEAD "sweep end laps the sweep pointer";
        end;
      else
        for l : lane_t do
          if pops[s][l] & head(this.fifo[l]) = DETECTION then
            pop(this.fifo[l]);
            freed[s][l] := freed[s][l] + 1;
          end;
        end;
      end;

      if this.scheduled > 0 & this.credits > 0 then
        this.scheduled := this.scheduled - 1;
        this.credits := this.credits - 1;
        result[1][s] := true;
      else
        result[1][s] := false;
      end;

      -- link port: FIFO write or drop, marker into every FIFO
      for l : lane_t do
        arriving[s][l] := link[LINK_STAGES][s][l];
        if link[LINK_STAGES][s][0].kind = MARKER then
          arriving[s][l] := link[LINK_STAGES][s][0];
        end;
        if arriving[s][l].kind = DETECTION & discards[s][l] then
          freed[s][l] := freed[s][l] + 1;
        elsif arriving[s][l].kind != NONE then
          push(this.fifo[l], arriving[s][l]);
        end;
      end;

      -- credit return, one pulse per lane and cycle
      for l : lane_t do
        if CREDIT_QUEUE then
          this.owed[l] := this.owed[l] + freed[s][l];
          returning[1][s][l] := this.owed[l] > 0;
          if this.owed[l] > 0 then
            this.owed[l] := this.owed[l] - 1;
          end;
        else
          assert freed[s][l] <= 1 "two credits on one return pulse";
          returning[1][s][l] := freed[s][l] = 1;
        end;
      end;
      end;
    end;

    -- link pipeline
    stage := LINK_STAGES;
    while stage > 1 do
      link[stage] := link[stage-1];
      stage := stage - 1;
    end;
    for s : slice_t do
      for l : lane_t do
        link[1][s][l] := empty_report();
      end;
    end;

    -- decode: marker alone, or the whole beat when every credit is there
    if decode[0].kind = MARKER then
      if forall s : slice_t do forall l : lane_t do counter[s][l] > 0 end end then
        epoch := (epoch + 1) % EPOCHS;
        for s : slice_t do
          link[1][s][0].kind := MARKER;
          link[1][s][0].epoch := epoch;
          for l : lane_t do
            counter[s][l] := counter[s][l] - 1;
          end;
        end;
        decode[0] := empty_report();
      end;
    elsif decode[0].kind != NONE | decode[1].kind != NONE then
      sent := forall l : lane_t do
        decode[l].kind = NONE | counter[target[l]][l] > 0
      end;
      if sent then
        for l : lane_t do
          if decode[l].kind = DETECTION then
            link[1][target[l]][l].kind := DETECTION;
            link[1][target[l]][l].epoch := epoch;
            counter[target[l]][l] := counter[target[l]][l] - 1;
            decode[l] := empty_report();
            undefine target[l];
          end;
        end;
      end;
    end;
  end;
end;

-- =========================================================================
-- Properties
-- =========================================================================

function in_link (s : slice_t; l : lane_t) : 0..LINK_STAGES;
var n : 0..LINK_STAGES;
begin
  n := 0;
  for k : 1..LINK_STAGES do
    if link[k][s][l].kind != NONE | link[k][s][0].kind = MARKER then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_return (s : slice_t; l : lane_t) : 0..RETURN_STAGES;
var n : 0..RETURN_STAGES;
begin
  n := 0;
  for k : 1..RETURN_STAGES do
    if returning[k][s][l] then n := n + 1; end;
  end;
  return n;
end;

function sweep_in_flight (s : slice_t) : 0..RETURN_STAGES+LINK_STAGES;
var n : 0..RETURN_STAGES+LINK_STAGES;
begin
  n := 0;
  for k : 1..RETURN_STAGES do
    if result[k][s] then n := n + 1; end;
  end;
  for k : 1..LINK_STAGES do
    if sweep_credit[k][s] then n := n + 1; end;
  end;
  return n;
end;

-- a marker holds one credit on every lane of every slice
invariant "report credits conserved"
  forall s : slice_t do forall l : lane_t do
    counter[s][l] + slice[s].fifo[l].count + slice[s].owed[l]
      + in_link(s, l) + in_return(s, l) = DEPTH
  end end;

invariant "sweep credits conserved"
  forall s : slice_t do
    slice[s].credits + collect[s] + sweep_in_flight(s) = SWEEP_CREDITS
  end;

invariant "no FIFO overflow"
  forall s : slice_t do forall l : lane_t do
    slice[s].fifo[l].count + in_link(s, l) <= DEPTH
  end end;
