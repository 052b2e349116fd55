-- Merge node pipeline model

const
  TMAX : 2;
  LEAF_DEPTH : 2;
  NODE_DEPTH : 2;
  DISCARD_CHOICE : TMAX+1;
  BOUND_CHOICE : TMAX+2;
  ABSENT_CHOICE : 2*TMAX+3;
  PULSE_CHOICE : 2*TMAX+4;

type
  port_t : 0..1;
  time_t : 0..TMAX;
  leaf_count_t : 0..LEAF_DEPTH;
  node_count_t : 0..NODE_DEPTH;
  held_t : 0..LEAF_DEPTH+NODE_DEPTH;

  -- Order key of (time, port): 0 is none, else 2 * time + port + 1
  order_t : 0..2*TMAX+2;

  -- Transfer on a leaf's pins in one cycle: a record at time c, a record
  -- with leaf_discard, a bound at time c-BOUND_CHOICE (a join when the port
  -- is absent), absent, or absent with leaf_discard. A discarded record
  -- carries no time, so any compare that read one would stop the check.
  choice_t : 0..PULSE_CHOICE;

  slot_t : record
    time : time_t;
    discarded : boolean;
  end;

  leaf_t : record
    value : array [0..LEAF_DEPTH-1] of slot_t;
    count : leaf_count_t;
    absent : boolean;
  end;

  entry_t : record
    time : time_t;
    port : port_t;
    discarded : boolean;
  end;

  node_t : record
    value : array [0..NODE_DEPTH-1] of entry_t;
    count : node_count_t;
    absent : boolean;
  end;

  source_t : record
    present : boolean;
    bound : time_t;
  end;

  system_t : record
    source : array [port_t] of source_t;
    leaf : array [port_t] of leaf_t;
    node : node_t;
    high_water : order_t;
    taken_last : order_t;
    held : array [port_t] of held_t;
    marked : array [port_t] of held_t;
    supplied : boolean;
    both_absent : boolean;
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

function is_record(c : choice_t) : boolean;
begin
  return c < BOUND_CHOICE;
end;

function is_pulse(c : choice_t) : boolean;
begin
  return c = DISCARD_CHOICE | c = PULSE_CHOICE;
end;

-- Valid transfers: records need a free leaf entry, keys never fall, and a
-- port joins only above every record sent so far. leaf_discard may come at
-- any time.
function allowed(s : system_t; p : port_t; c : choice_t) : boolean;
begin
  if c < DISCARD_CHOICE then
    return s.source[p].present & c >= s.source[p].bound & s.leaf[p].count < LEAF_DEPTH;
  elsif c = DISCARD_CHOICE then
    return s.leaf[p].count < LEAF_DEPTH;
  elsif c < ABSENT_CHOICE then
    if s.source[p].present then
      return c - BOUND_CHOICE >= s.source[p].bound;
    end;
    return order(c - BOUND_CHOICE, p) > s.high_water;
  end;
  return true;
end;

function absent_key(l : leaf_t) : boolean;
begin
  return l.count = 0 & l.absent;
end;

function discarded_head(l : leaf_t) : boolean;
begin
  return l.count > 0 & l.value[0].discarded;
end;

-- Right child wins: a discarded record wins, an absent key loses, and the
-- left child wins a tie
function right_wins(s : system_t) : boolean;
begin
  if discarded_head(s.leaf[0]) then
    return false;
  elsif discarded_head(s.leaf[1]) then
    return true;
  end;
  return !absent_key(s.leaf[1])
         & (absent_key(s.leaf[0]) | s.leaf[1].value[0].time < s.leaf[0].value[0].time);
end;

function records_of(s : system_t; p : port_t) : held_t;
var
  total : held_t;
begin
  total := s.leaf[p].count;
  for i : 0..NODE_DEPTH-1 do
    if i < s.node.count then
      if s.node.value[i].port = p then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Discarded records of one port in its leaf and the node
function discarded_of(s : system_t; p : port_t) : held_t;
var
  total : held_t;
begin
  total := 0;
  for i : 0..LEAF_DEPTH-1 do
    if i < s.leaf[p].count then
      if s.leaf[p].value[i].discarded then
        total := total + 1;
      end;
    end;
  end;
  for i : 0..NODE_DEPTH-1 do
    if i < s.node.count then
      if s.node.value[i].port = p & s.node.value[i].discarded then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function empty(s : system_t) : boolean;
begin
  return s.leaf[0].count = 0 & s.leaf[1].count = 0 & s.node.count = 0;
end;

-- The node's first key that is not a discarded record orders no later than
-- any record that can still pass it, discarded records aside
function node_key_is_bound(s : system_t) : boolean;
var
  key : order_t;
  first : 0..NODE_DEPTH;
begin
  first := NODE_DEPTH;
  for i : 0..NODE_DEPTH-1 do
    if first = NODE_DEPTH & i < s.node.count then
      if !s.node.value[i].discarded then
        first := i;
      end;
    end;
  end;
  if first = NODE_DEPTH then
    if s.node.count > 0 | s.node.absent then
      return true;
    end;
    first := 0;
  end;
  key := order(s.node.value[first].time, s.node.value[first].port);
  for p : port_t do
    for i : 0..LEAF_DEPTH-1 do
      if i < s.leaf[p].count then
        if !s.leaf[p].value[i].discarded & order(s.leaf[p].value[i].time, p) < key then
          return false;
        end;
      end;
    end;
  end;
  for i : 0..NODE_DEPTH-1 do
    if i > first & i < s.node.count then
      if !s.node.value[i].discarded & order(s.node.value[i].time, s.node.value[i].port) < key then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Discarded records sit ahead of every other record in a leaf
function discards_lead(l : leaf_t) : boolean;
begin
  for i : 0..LEAF_DEPTH-1 do
    if i > 0 & i < l.count then
      if l.value[i].discarded & !l.value[i-1].discarded then
        return false;
      end;
    end;
  end;
  return true;
end;

-- One clock cycle of the two leaves, the node and the parent
procedure cycle(var s : system_t; c0 : choice_t; c1 : choice_t; parent_pop : boolean);
var
  choice : array [port_t] of choice_t;
  pop : array [port_t] of boolean;
  winner : port_t;
  take : boolean;
  incoming : entry_t;
  incoming_absent : boolean;
  arriving : slot_t;
  popped : boolean;
  key : order_t;
begin
  choice[0] := c0;
  choice[1] := c1;

  -- Note whether both leaves offer a record or nothing at all
  s.supplied := (s.leaf[0].count > 0 | s.leaf[0].absent) & (s.leaf[1].count > 0 | s.leaf[1].absent)
                & (s.leaf[0].count > 0 | s.leaf[1].count > 0);
  s.both_absent := absent_key(s.leaf[0]) & absent_key(s.leaf[1]);

  -- Check the record that the parent takes
  popped := parent_pop & s.node.count > 0;
  if popped then
    alias head : s.node.value[0] do
    if head.discarded then
      s.marked[head.port] := s.marked[head.port] - 1;
    else
      key := order(head.time, head.port);
      assert key >= s.taken_last "record out of order";
      s.taken_last := key;
    end;
    s.held[head.port] := s.held[head.port] - 1;
    end;
  end;

  -- Compare the registered leaf keys and take a record while the count allows
  if right_wins(s) then
    winner := 1;
  else
    winner := 0;
  end;
  take := s.leaf[winner].count > 0 & s.node.count < NODE_DEPTH;
  pop[0] := take & winner = 0;
  pop[1] := take & winner = 1;
  incoming_absent := winner = 0 & absent_key(s.leaf[0]);
  undefine incoming;
  if !incoming_absent then
    incoming.port := winner;
    incoming.discarded := discarded_head(s.leaf[winner]);
    if !incoming.discarded then
      incoming.time := s.leaf[winner].value[0].time;
    end;
  end;

  -- Shift the node on a pop and fill its free slots from the winner
  for i : 0..NODE_DEPTH-1 do
    if popped then
      if i + 1 < s.node.count then
        s.node.value[i] := s.node.value[i+1];
      else
        s.node.value[i] := incoming;
      end;
    elsif i >= s.node.count then
      s.node.value[i] := incoming;
    end;
  end;
  if s.node.count = 0 | (popped & s.node.count = 1) then
    s.node.absent := incoming_absent;
  end;
  if take & !popped then
    s.node.count := s.node.count + 1;
  elsif popped & !take then
    s.node.count := s.node.count - 1;
  end;

  -- Shift each leaf on a pop and fill its free slots from the pins
  for p : port_t do
    alias leaf : s.leaf[p]; transfer : choice[p]; source : s.source[p] do
    undefine arriving;
    if transfer < DISCARD_CHOICE then
      arriving.time := transfer;
      arriving.discarded := false;
    elsif transfer < ABSENT_CHOICE & transfer > DISCARD_CHOICE then
      arriving.time := transfer - BOUND_CHOICE;
    end;
    for i : 0..LEAF_DEPTH-1 do
      if pop[p] then
        if i + 1 < leaf.count then
          leaf.value[i] := leaf.value[i+1];
        else
          leaf.value[i] := arriving;
        end;
      elsif i >= leaf.count then
        leaf.value[i] := arriving;
      end;
    end;
    if leaf.count = 0 | (pop[p] & leaf.count = 1) then
      leaf.absent := transfer >= ABSENT_CHOICE;
    end;
    if is_record(transfer) & !pop[p] then
      leaf.count := leaf.count + 1;
      s.held[p] := s.held[p] + 1;
    elsif is_record(transfer) then
      s.held[p] := s.held[p] + 1;
    elsif pop[p] then
      leaf.count := leaf.count - 1;
    end;

    -- Mark every record held, and the one arriving, on leaf_discard
    if is_pulse(transfer) then
      for i : 0..LEAF_DEPTH-1 do
        if i < leaf.count then
          if isundefined(leaf.value[i].discarded) | !leaf.value[i].discarded then
            leaf.value[i].discarded := true;
            undefine leaf.value[i].time;
            s.marked[p] := s.marked[p] + 1;
          end;
        end;
      end;
    end;

    -- Follow the port's own bound
    if transfer < DISCARD_CHOICE then
      source.bound := transfer;
      s.high_water := max_order(s.high_water, order(transfer, p));
    elsif transfer = DISCARD_CHOICE then
      -- A discarded record leaves the bound as it was
    elsif transfer < ABSENT_CHOICE then
      source.present := true;
      source.bound := transfer - BOUND_CHOICE;
    else
      source.present := false;
      undefine source.bound;
    end;
    end;
  end;

  -- Clear the slots that hold no key
  for i : 1..NODE_DEPTH-1 do
    if i >= s.node.count then
      undefine s.node.value[i];
    end;
  end;
  if s.node.count = 0 then
    undefine s.node.value[0].discarded;
  end;
  for p : port_t do
    for i : 1..LEAF_DEPTH-1 do
      if i >= s.leaf[p].count then
        undefine s.leaf[p].value[i];
      end;
    end;
    if s.leaf[p].count = 0 then
      undefine s.leaf[p].value[0].discarded;
    end;
  end;
end;

startstate "reset"
begin
  undefine system;
  for p : port_t do
    system.source[p].present := false;
    system.leaf[p].count := 0;
    system.leaf[p].absent := true;
    system.held[p] := 0;
    system.marked[p] := 0;
  end;
  system.node.count := 0;
  system.node.absent := true;
  system.high_water := 0;
  system.taken_last := 0;
  system.supplied := false;
  system.both_absent := true;
end;

ruleset c0 : choice_t; c1 : choice_t; parent_pop : boolean do
  rule "cycle"
    allowed(system, 0, c0) & allowed(system, 1, c1) & (parent_pop -> system.node.count > 0)
  ==>
  begin
    cycle(system, c0, c1, parent_pop);
  end;
end;

-- Every record sent is held exactly once until the parent takes it
invariant "no loss or duplication"
  forall p : port_t do
    records_of(system, p) = system.held[p]
  end;

-- Every record marked in a leaf stays marked until the parent takes it
invariant "discard marks kept"
  forall p : port_t do
    discarded_of(system, p) = system.marked[p]
  end;

-- Discarded records lead their leaf, so only the head's mark matters
invariant "discards lead"
  forall p : port_t do
    discards_lead(system.leaf[p])
  end;

-- The node presents a key that no later record undercuts
invariant "node key is a lower bound"
  node_key_is_bound(system);

-- An empty node is absent only when both leaves were
invariant "absent only when both leaves are"
  system.node.count = 0 & system.node.absent -> system.both_absent;

-- A node whose leaves offered records holds one for its parent in the next cycle
invariant "one record per cycle"
  system.supplied -> system.node.count > 0;

-- No deadlock: from every state the node and its leaves can still empty
liveness "drain"
  empty(system);
