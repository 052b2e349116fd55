-- Leaf protocol model

const
  TMAX : 1;
  LEAF_DEPTH : 1;
  SKEW_DEPTH : 1;

  -- Environment choices of one port in one cycle
  IDLE : 0;
  ARRIVE : 1;
  SLOT : TMAX+2;
  SLOT_STALE : 2*TMAX+3;
  LEAVE : 3*TMAX+4;
  JOIN : 3*TMAX+5;

type
  port_t : 0..1;
  time_t : 0..TMAX;
  leaf_count_t : 0..LEAF_DEPTH;
  skew_count_t : 0..SKEW_DEPTH;
  held_t : 0..SKEW_DEPTH+LEAF_DEPTH+2;
  choice_t : IDLE..JOIN;

  -- Order key of (time, port): 0 is none, else 2 * time + port + 1
  order_t : 0..2*TMAX+2;

  kind_t : enum { ABSENT, BOUND, VALID };
  mode_t : enum { PRESENT, LEAVING, GONE };

  -- A stale record was converted before the latest join of its port
  queued_t : record
    time : time_t;
    stale : boolean;
  end;

  normalizer_t : record
    mode : mode_t;
    bound_valid : boolean;
    bound : time_t;
    behind : boolean;
    credits : leaf_count_t;
    queue : array [0..SKEW_DEPTH-1] of queued_t;
    queued : skew_count_t;
    discards : skew_count_t;
    last_absent : boolean;
    last_key : time_t;
    settled : boolean;
  end;

  transfer_t : record
    kind : kind_t;
    time : time_t;
    discard : boolean;
    stale : boolean;
  end;

  entry_t : record
    time : time_t;
    discarded : boolean;
    stale : boolean;
  end;

  leaf_t : record
    count : leaf_count_t;
    absent : boolean;
    entry : array [0..LEAF_DEPTH-1] of entry_t;
  end;

  system_t : record
    normalizer : array [port_t] of normalizer_t;
    link : array [port_t] of transfer_t;
    credit : array [port_t] of boolean;
    leaf : array [port_t] of leaf_t;
    output_last : order_t;
    held : array [port_t] of held_t;
  end;

var
  system : system_t;

function order(t : time_t; p : port_t) : order_t;
begin
  return 2 * t + p + 1;
end;

function max_order(a : order_t; b : order_t) : order_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- Time of the last record out, valid only when output_last is not 0
function output_time(s : system_t) : time_t;
begin
  return (s.output_last - 1) / 2;
end;

function leaf_kind(l : leaf_t) : kind_t;
begin
  if l.count > 0 then
    return VALID;
  elsif l.absent then
    return ABSENT;
  end;
  return BOUND;
end;

function head_discarded(l : leaf_t) : boolean;
begin
  return l.count > 0 & l.entry[0].discarded;
end;

-- Winner of the node compare: a discarded record wins, an absent key loses,
-- and the left port wins a tie
function winner_port(s : system_t) : port_t;
begin
  if head_discarded(s.leaf[0]) then
    return 0;
  elsif head_discarded(s.leaf[1]) then
    return 1;
  elsif leaf_kind(s.leaf[1]) = ABSENT then
    return 0;
  elsif leaf_kind(s.leaf[0]) = ABSENT then
    return 1;
  elsif s.leaf[1].entry[0].time < s.leaf[0].entry[0].time then
    return 1;
  end;
  return 0;
end;

-- Bound after a slot with candidate c: the first slot after a join loads it
function slot_bound(n : normalizer_t; c : time_t) : time_t;
begin
  if n.bound_valid & n.bound > c then
    return n.bound;
  end;
  return c;
end;

-- Valid environment choices
function allowed(s : system_t; p : port_t; c : choice_t) : boolean;
var
  raised : time_t;
begin
  alias n : s.normalizer[p] do
  if c = IDLE | c = JOIN then
    return true;
  elsif c < SLOT then

    -- Offer only records that pass the late check, since a late one changes
    -- no state, and queue one behind a record that leaves in this cycle
    return n.mode = PRESENT & (!n.bound_valid | c - ARRIVE >= n.bound)
           & (n.queued < SKEW_DEPTH | n.credits > 0);
  elsif c < SLOT_STALE then
    return n.mode = PRESENT & (!n.bound_valid | c - SLOT >= n.bound);
  elsif c < LEAVE then

    -- Offer a stale view only where it changes the outcome
    if n.mode != PRESENT | (n.bound_valid & c - SLOT_STALE < n.bound) | s.output_last = 0 then
      return false;
    end;
    raised := slot_bound(n, c - SLOT_STALE);
    return raised < output_time(s);
  end;
  return n.mode = PRESENT;
  end;
end;

-- Records of one port between its late check and the output stage
function records_of(s : system_t; p : port_t) : held_t;
var
  total : held_t;
begin
  total := s.normalizer[p].queued + s.leaf[p].count;
  if s.link[p].kind = VALID then
    total := total + 1;
  end;
  return total;
end;

function empty(s : system_t) : boolean;
begin
  return records_of(s, 0) = 0 & records_of(s, 1) = 0;
end;

-- The node takes a record unless the other port's bound orders before it
function takes_when_free(s : system_t) : boolean;
begin
  for p : port_t do
    if s.leaf[p].count > 0 then
      if s.leaf[p].entry[0].discarded
         | leaf_kind(s.leaf[1-p]) != BOUND
         | order(s.leaf[1-p].entry[0].time, 1-p) > order(s.leaf[p].entry[0].time, p) then
        if s.leaf[winner_port(s)].count = 0 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- A port settles once it shows a key at its leaf that no record already out
-- of the leaves passes, and will show keys from then on
function settles(s : system_t; p : port_t) : boolean;
begin
  alias n : s.normalizer[p]; l : s.leaf[p] do
  return n.mode = PRESENT & n.bound_valid & !n.behind & !n.last_absent
         & s.link[p].kind != ABSENT
         & leaf_kind(l) != ABSENT & !(l.count > 0 & l.entry[0].stale)
         & order(l.entry[0].time, p) >= s.output_last;
  end;
end;

-- A key sent to the leaf orders no later than the port's bound and the
-- records that wait behind it, except those that will be discarded
function key_is_bound(n : normalizer_t; t : time_t) : boolean;
begin
  if n.bound_valid & t > n.bound then
    return false;
  end;
  for i : 0..SKEW_DEPTH-1 do
    if i < n.queued then
      if !n.queue[i].stale & t > n.queue[i].time then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Clear fields that the state no longer uses
procedure tidy_normalizer(var n : normalizer_t);
begin
  for i : 0..SKEW_DEPTH-1 do
    if i >= n.queued then
      undefine n.queue[i];
    end;
  end;
  if n.mode != PRESENT then
    n.bound_valid := false;
  end;
  if !n.bound_valid then
    undefine n.bound;
    n.behind := false;
  end;
  if n.last_absent then
    undefine n.last_key;
  end;
end;

-- One clock cycle of both normalizer ports, the links, the leaves, the node
-- and the output stage
procedure cycle(var s : system_t; c0 : choice_t; c1 : choice_t);
var
  pop : array [port_t] of boolean;
  winner : port_t;
  available : leaf_count_t;
  transfer : transfer_t;
  key : order_t;
  choice : choice_t;
begin

  -- Settle each port that shows a key no record out of the leaves passes
  for p : port_t do
    if settles(s, p) then
      s.normalizer[p].settled := true;
    end;
  end;

  -- Compare the leaf keys at the node
  winner := winner_port(s);
  pop[0] := false;
  pop[1] := false;
  if s.leaf[winner].count > 0 then
    pop[winner] := true;
    s.held[winner] := s.held[winner] - 1;
    alias head : s.leaf[winner].entry[0] do

    -- Check the winner at the output stage, which drops a discarded record
    -- and keeps its stored time
    if !head.discarded then
      key := order(head.time, winner);
      if head.stale then
        assert s.link[winner].discard "stale record left its leaf after the discard";
      end;
      if s.output_last != 0 & head.time < output_time(s) then
        assert !s.normalizer[winner].settled "record dropped that no join explains";
      else
        assert !s.normalizer[winner].settled | key >= s.output_last "record out of order";
        s.output_last := max_order(s.output_last, key);
      end;
    end;
    end;
  end;

  for p : port_t do
    alias leaf : s.leaf[p]; sender : s.normalizer[p]; link : s.link[p] do

    -- Pop the head and take the transfer on the link
    if link.kind = VALID then
      assert leaf.count < LEAF_DEPTH "record without a free leaf entry";
    end;
    if pop[p] then
      for i : 0..LEAF_DEPTH-1 do
        if i < leaf.count - 1 then
          leaf.entry[i] := leaf.entry[i+1];
        end;
      end;
      leaf.count := leaf.count - 1;
    end;
    for i : 0..LEAF_DEPTH-1 do
      if i >= leaf.count then
        undefine leaf.entry[i];
      end;
    end;
    if link.kind = VALID then
      if !link.discard then
        leaf.entry[leaf.count].time := link.time;
      end;
      leaf.entry[leaf.count].discarded := false;
      leaf.entry[leaf.count].stale := link.stale;
      leaf.count := leaf.count + 1;
    elsif link.kind = BOUND & leaf.count = 0 then
      leaf.entry[0].time := link.time;
    end;
    leaf.absent := link.kind = ABSENT;

    -- Mark every record held, and the one arriving, on a discard
    if link.discard then
      for i : 0..LEAF_DEPTH-1 do
        if i < leaf.count then
          assert leaf.entry[i].stale "record discarded that was converted after the join";
          leaf.entry[i].discarded := true;
          undefine leaf.entry[i].time;
        end;
      end;
    end;

    -- Count the returned credit
    available := sender.credits;
    if s.credit[p] then
      assert sender.credits < LEAF_DEPTH "credit returned that no entry owed";
      sender.credits := sender.credits + 1;
    end;
    s.credit[p] := pop[p];

    -- Leave and join: every record not yet out of the leaf is now stale
    if p = 0 then
      choice := c0;
    else
      choice := c1;
    end;
    undefine transfer;
    transfer.discard := false;
    if choice = JOIN then
      sender.mode := PRESENT;
      sender.bound_valid := false;
      sender.settled := false;
      sender.last_absent := true;
      sender.discards := sender.queued;
      transfer.discard := true;
      for i : 0..SKEW_DEPTH-1 do
        if i < sender.queued then
          sender.queue[i].stale := true;
        end;
      end;
      for i : 0..LEAF_DEPTH-1 do
        if i < leaf.count then
          leaf.entry[i].stale := true;
        end;
      end;
    end;

    -- Send a record with a credit, else absent or a key
    if sender.queued > 0 & available > 0 then
      transfer.kind := VALID;
      transfer.time := sender.queue[0].time;
      transfer.stale := sender.queue[0].stale;
      if sender.discards > 0 then
        transfer.discard := true;
        sender.discards := sender.discards - 1;
      end;
      assert transfer.discard = transfer.stale "record sent with the wrong discard";
      if transfer.discard then
        undefine transfer.time;
      end;
      sender.credits := sender.credits - 1;
      for i : 0..SKEW_DEPTH-1 do
        if i < sender.queued - 1 then
          sender.queue[i] := sender.queue[i+1];
        end;
      end;
      sender.queued := sender.queued - 1;
    elsif sender.mode != PRESENT & sender.queued = 0 then
      transfer.kind := ABSENT;
      sender.mode := GONE;
    elsif sender.mode = PRESENT & (!sender.bound_valid | sender.behind) then
      transfer.kind := ABSENT;
    elsif sender.queued > 0 & sender.last_absent then
      transfer.kind := ABSENT;
    elsif sender.queued > 0 then
      transfer.kind := BOUND;
      transfer.time := sender.last_key;
    else
      transfer.kind := BOUND;
      transfer.time := sender.bound;
    end;

    -- Follow the key that the leaf will show
    if transfer.kind = ABSENT then
      sender.last_absent := true;
    elsif transfer.kind = BOUND | !transfer.discard then
      assert key_is_bound(sender, transfer.time) "leaf key above a record of its port";
      sender.last_absent := false;
      sender.last_key := transfer.time;
    end;
    link := transfer;

    -- Apply the environment choice
    if choice >= ARRIVE & choice < SLOT then

      -- Accept the record, which in a join gap also sets the bound
      sender.queue[sender.queued].time := choice - ARRIVE;
      sender.queue[sender.queued].stale := false;
      sender.queued := sender.queued + 1;
      sender.bound := choice - ARRIVE;
      sender.bound_valid := true;
      s.held[p] := s.held[p] + 1;
    elsif choice >= SLOT & choice < LEAVE then

      -- Raise or load the bound, and compare it with the last record out
      if choice < SLOT_STALE then
        sender.bound := slot_bound(sender, choice - SLOT);
        sender.behind := s.output_last != 0 & sender.bound < output_time(s);
      else
        sender.bound := slot_bound(sender, choice - SLOT_STALE);
        sender.behind := false;
      end;
      sender.bound_valid := true;
      assert !sender.behind | !sender.settled "port behind without a join";
    elsif choice = LEAVE then
      sender.mode := LEAVING;
    end;
    tidy_normalizer(sender);
    end;
  end;

  -- Forget a port once it has gone and its records have drained
  for p : port_t do
    if s.normalizer[p].mode = GONE & records_of(s, p) = 0 then
      s.normalizer[p].settled := false;
    end;
  end;
end;

startstate "reset"
begin
  undefine system;
  for p : port_t do
    system.normalizer[p].mode := GONE;
    system.normalizer[p].bound_valid := false;
    system.normalizer[p].behind := false;
    system.normalizer[p].credits := LEAF_DEPTH;
    system.normalizer[p].queued := 0;
    system.normalizer[p].discards := 0;
    system.normalizer[p].last_absent := true;
    system.normalizer[p].settled := false;
    system.link[p].kind := ABSENT;
    system.link[p].discard := false;
    system.credit[p] := false;
    system.leaf[p].count := 0;
    system.leaf[p].absent := true;
    system.held[p] := 0;
  end;
  system.output_last := 0;
end;

ruleset c0 : choice_t; c1 : choice_t do
  rule "cycle"
    allowed(system, 0, c0) & allowed(system, 1, c1)
  ==>
  begin
    cycle(system, c0, c1);
  end;
end;

-- Every accepted record is held exactly once until the output stage
invariant "no loss or duplication"
  forall p : port_t do
    records_of(system, p) = system.held[p]
  end;

-- Credits are conserved around the loop
invariant "credit loop"
  forall p : port_t do
    system.normalizer[p].credits + system.leaf[p].count
      + (system.credit[p] ? 1 : 0) + (system.link[p].kind = VALID ? 1 : 0) = LEAF_DEPTH
  end;

-- No stall: a record that no lower bound holds back leaves at once
invariant "no stall"
  takes_when_free(system);

-- A settled port stays present at its leaf until it leaves or joins
invariant "settled port present"
  forall p : port_t do
    system.normalizer[p].settled -> leaf_kind(system.leaf[p]) != ABSENT
  end;

-- No deadlock: from every state the system can still empty
liveness "drain"
  empty(system);
