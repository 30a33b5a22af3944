-- Hub fire pipe, one rule per clock edge, two link ports (a bypass pair) and the local port.

const
  DEPTH: 2;                -- link receive queue, transmit counter and partner queue
  LOUT_DEPTH: 2;           -- local output queue
  LOCAL_DEPTH: 4;          -- local operand queue, covers the four-cycle read loop
  MAX_LENGTH: 2;           -- chunk length, 1 or 2 flits
  REDUCE_STAGES: 7;        -- operand register and adders, edges 4 to 10
  READ_STAGES: 3;          -- read request, SRAM output, tile input register
  SETTINGS: 7;
  DATA_FLITS: 2;           -- data flits each partner sends in a run

  PROGRESS: true;          -- prove the drain property, too slow at full size
  CLEAR_ON_LENGTH: true;   -- a length change also empties the read-ahead entries

  LOCAL: 2;

type
  Port: 0..1;              -- north and south
  Output: 0..2;            -- the two link ports and local
  Role: enum { Off, Parent, Child, Bypass };
  Kind: enum { Empty, Data, Own, Other };  -- Own is a config for this block
  Index: 0..MAX_LENGTH-1;
  SettingId: 0..SETTINGS-1;

  Setting: record
    tree: boolean;
    role: array [Port] of Role;
    length: 1..MAX_LENGTH;
  end;

  Receive: record
    pin_reg: Kind;         -- rx port register
    tile_reg: Kind;        -- tile input register
    queue: array [0..DEPTH-1] of Kind;
    count: 0..DEPTH;
    owed: 0..DEPTH;        -- credits waiting for the one-per-cycle pulse
    pulse: boolean;        -- rx_credit output register
    partner_credit: 0..DEPTH;
  end;

  Transmit: record
    credit: 0..DEPTH;
    partner_count: 0..DEPTH;
    returned: boolean;     -- tx_credit pulse at the pin
  end;

var
  setting: Setting;
  new_setting: SettingId;  -- the setting carried by this run's own config flits
  configs_left: 0..1;
  data_left: array [Port] of 0..DATA_FLITS;
  rx: array [Port] of Receive;
  tx: array [Port] of Transmit;
  reduce_pipe: array [1..REDUCE_STAGES] of boolean;
  pass_reg: array [Output] of boolean;
  lout_count: 0..LOUT_DEPTH;      -- held plus reserved
  lout_held: 0..LOUT_DEPTH;
  chunk_loaded: 0..MAX_LENGTH;
  chunk_read: 0..MAX_LENGTH;
  rx_ready: boolean;
  read_loop: array [1..READ_STAGES] of Index;   -- undefined when idle
  local_queue: array [0..LOCAL_DEPTH-1] of Index;
  local_count: 0..LOCAL_DEPTH;
  settle: boolean;         -- first cycle after an apply
  step_position: Index;    -- ghost: reduction count within the step

-- SETTINGS

function MakeSetting(tree: boolean; north: Role; south: Role; length: 1..MAX_LENGTH): Setting;
var s: Setting;
begin
  s.tree := tree;
  s.role[0] := north;
  s.role[1] := south;
  s.length := length;
  return s;
end;

function Table(i: SettingId): Setting;
begin
  switch i
    case 0: return MakeSetting(true, Off, Off, 2);          -- after reset
    case 1: return MakeSetting(true, Parent, Child, 2);     -- tree, middle
    case 2: return MakeSetting(true, Off, Child, 2);        -- tree root
    case 3: return MakeSetting(false, Parent, Child, 1);    -- ring middle, shorter chunk
    case 4: return MakeSetting(true, Bypass, Bypass, 2);
    case 5: return MakeSetting(true, Child, Child, 2);      -- root of two children
    else return MakeSetting(true, Parent, Parent, 1);       -- invalid
  endswitch;
end;

function Valid(s: Setting): boolean;
var parents: 0..2; children: 0..2; bypasses: 0..2;
begin
  parents := 0; children := 0; bypasses := 0;
  for p: Port do
    if s.role[p] = Parent then parents := parents + 1; endif;
    if s.role[p] = Child then children := children + 1; endif;
    if s.role[p] = Bypass then bypasses := bypasses + 1; endif;
  endfor;
  return parents <= 1 & (s.tree | children <= 1) & bypasses != 1;
end;

function Opposite(p: Port): Port;
begin
  return 1 - p;
end;

-- CURRENT SETTING

function Head(p: Port): Kind;
begin
  if rx[p].count = 0 then return Empty; endif;
  return rx[p].queue[0];
end;

function HasParent(): boolean;
begin
  return exists p: Port do setting.role[p] = Parent end;
end;

function HasChild(): boolean;
begin
  return exists p: Port do setting.role[p] = Child end;
end;

function ParentPort(): Port;
begin
  if setting.role[0] = Parent then return 0; endif;
  return 1;
end;

function Reducing(): boolean;
begin
  return HasParent() | HasChild();
end;

-- reduce result goes to the parent, else to every child and local (tree) or local (ring tail)
function ReduceFeeds(o: Output): boolean;
begin
  if HasParent() then
    return o != LOCAL & setting.role[o] = Parent;
  endif;
  if o = LOCAL then return true; endif;
  return setting.tree & setting.role[o] = Child;
end;

function ChildCredits(): boolean;
begin
  return forall p: Port do setting.role[p] = Child -> tx[p].credit > 0 end;
end;

function PipesEmpty(): boolean;
begin
  return (forall i: 1..REDUCE_STAGES do !reduce_pipe[i] end)
    & (forall o: Output do !pass_reg[o] end)
    & (forall i: 1..READ_STAGES do isundefined(read_loop[i]) end);
end;

function ReadsInFlight(): 0..READ_STAGES;
var c: 0..READ_STAGES;
begin
  c := 0;
  for i: 1..READ_STAGES do
    if !isundefined(read_loop[i]) then c := c + 1; endif;
  endfor;
  return c;
end;

function ReservedFor(o: Output): 0..REDUCE_STAGES+1;
var c: 0..REDUCE_STAGES+1;
begin
  c := 0;
  for i: 1..REDUCE_STAGES do
    if reduce_pipe[i] & ReduceFeeds(o) then c := c + 1; endif;
  endfor;
  if pass_reg[o] then c := c + 1; endif;
  return c;
end;

function RxHeld(p: Port): 0..DEPTH+4;
var c: 0..DEPTH+4;
begin
  c := rx[p].count + rx[p].owed;
  if rx[p].pin_reg != Empty then c := c + 1; endif;
  if rx[p].tile_reg != Empty then c := c + 1; endif;
  if rx[p].pulse then c := c + 1; endif;
  return c;
end;

function ConfigCount(k: Kind): 0..1;
begin
  if k = Own | k = Other then return 1; endif;
  return 0;
end;

procedure CopyIndex(var target: Index; source: Index);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

-- QUEUES

procedure PopHead(p: Port);
begin
  for i: 0..DEPTH-2 do
    rx[p].queue[i] := rx[p].queue[i + 1];
  endfor;
  rx[p].queue[DEPTH - 1] := Empty;
  rx[p].count := rx[p].count - 1;
  rx[p].owed := rx[p].owed + 1;
end;

-- drop queued data, also on its way from the pin, keeping config flits in order
procedure DropData(p: Port);
var kept: array [0..DEPTH-1] of Kind; count: 0..DEPTH;
begin
  for i: 0..DEPTH-1 do kept[i] := Empty; endfor;
  count := 0;
  for i: 0..DEPTH-1 do
    if i < rx[p].count then
      if rx[p].queue[i] = Data then
        rx[p].owed := rx[p].owed + 1;
      else
        kept[count] := rx[p].queue[i];
        count := count + 1;
      endif;
    endif;
  endfor;
  rx[p].queue := kept;
  rx[p].count := count;
  if rx[p].pin_reg = Data then
    rx[p].pin_reg := Empty;
    rx[p].owed := rx[p].owed + 1;
  endif;
  if rx[p].tile_reg = Data then
    rx[p].tile_reg := Empty;
    rx[p].owed := rx[p].owed + 1;
  endif;
end;

procedure Reserve(o: Output);
begin
  if o = LOCAL then
    assert lout_count < LOUT_DEPTH "local output over-reserved";
    lout_count := lout_count + 1;
  else
    assert tx[o].credit > 0 "credit over-reserved";
    tx[o].credit := tx[o].credit - 1;
  endif;
  pass_reg[o] := true;
end;

procedure Deliver(o: Output);
begin
  if o = LOCAL then
    assert lout_held < LOUT_DEPTH "local output overflow";
    lout_held := lout_held + 1;
  else
    assert tx[o].partner_count < DEPTH "push into the partner's full queue";
    tx[o].partner_count := tx[o].partner_count + 1;
  endif;
end;

procedure Apply(s: Setting);
var changed: boolean;
begin
  assert PipesEmpty() "config applied with a pipe busy";
  if Valid(s) then
    for p: Port do
      changed := s.tree != setting.tree | s.role[p] != setting.role[p];
      if changed then DropData(p); endif;
    endfor;
    if s.length != setting.length then
      chunk_loaded := 0;
      chunk_read := 0;
      step_position := 0;
      if CLEAR_ON_LENGTH then
        undefine local_queue;
        local_count := 0;
      endif;
    endif;
    setting := s;
  endif;
  settle := true;
end;

-- START

ruleset first: 1..3; next: SettingId do
  startstate "configured"
  begin
    setting := Table(first);
    new_setting := next;
    configs_left := 1;
    for p: Port do data_left[p] := DATA_FLITS; endfor;
    for p: Port do
      rx[p].pin_reg := Empty;
      rx[p].tile_reg := Empty;
      for i: 0..DEPTH-1 do rx[p].queue[i] := Empty; endfor;
      rx[p].count := 0;
      rx[p].owed := 0;
      rx[p].pulse := false;
      rx[p].partner_credit := DEPTH;
      tx[p].credit := DEPTH;
      tx[p].partner_count := 0;
      tx[p].returned := false;
    endfor;
    for i: 1..REDUCE_STAGES do reduce_pipe[i] := false; endfor;
    for o: Output do pass_reg[o] := false; endfor;
    lout_count := 0;
    lout_held := 0;
    chunk_loaded := 0;
    chunk_read := 0;
    rx_ready := false;
    undefine read_loop;
    undefine local_queue;
    local_count := 0;
    settle := false;
    step_position := 0;
  end;
endruleset;

-- CLOCK EDGE

-- the fabric offers a local flit whenever it is ready
ruleset arrive0: Kind; arrive1: Kind; take0: boolean; take1: boolean; tx_ready: boolean do
  rule "edge"
    (arrive0 != Empty -> rx[0].partner_credit > 0)
    & (arrive1 != Empty -> rx[1].partner_credit > 0)
    & ConfigCount(arrive0) + ConfigCount(arrive1) <= configs_left
    & (arrive0 = Data -> data_left[0] > 0)
    & (arrive1 = Data -> data_left[1] > 0)
    & (take0 -> tx[0].partner_count > 0)
    & (take1 -> tx[1].partner_count > 0)
  ==>
  var arrive: array [Port] of Kind;
      take: array [Port] of boolean;
      stop: boolean;
      reduce_fire: boolean;
      local_pop: boolean;
      fed: array [Output] of boolean;
      exits: array [Output] of boolean;
      read: boolean;
      loaded_now: boolean;
      entry: Index;
      applied: boolean;
  begin
    arrive[0] := arrive0; arrive[1] := arrive1;
    take[0] := take0; take[1] := take1;
    for o: Output do fed[o] := false; exits[o] := false; endfor;
    reduce_fire := false;
    local_pop := false;
    read := false;
    applied := false;

    -- pipe exits at this edge, from the stages' current contents
    for o: Output do
      if pass_reg[o] | (reduce_pipe[REDUCE_STAGES] & ReduceFeeds(o)) then
        exits[o] := true;
      endif;
    endfor;

    -- fire decision from registers
    stop := exists p: Port do Head(p) = Own end;
    if stop then
      if PipesEmpty() & !settle then
        if Head(0) = Own then
          PopHead(0);
        else
          PopHead(1);
        endif;
        Apply(Table(new_setting));
        applied := true;
      endif;
    elsif !settle then

      -- reduce
      if Reducing() & local_count > 0
         & (forall p: Port do setting.role[p] = Child -> Head(p) = Data end)
         & (HasParent() -> tx[ParentPort()].credit > 0)
         & (!HasParent() -> lout_count < LOUT_DEPTH
                            & (setting.tree -> ChildCredits())) then
        reduce_fire := true;
        local_pop := true;
        assert local_queue[0] = step_position "local flit paired with the wrong reduction";
        step_position := (step_position + 1) % setting.length;
        for p: Port do
          if setting.role[p] = Child then PopHead(p); endif;
        endfor;
        for o: Output do
          if ReduceFeeds(o) then
            if o = LOCAL then
              assert lout_count < LOUT_DEPTH "local output over-reserved";
              lout_count := lout_count + 1;
            else
              assert tx[o].credit > 0 "credit over-reserved";
              tx[o].credit := tx[o].credit - 1;
            endif;
          endif;
        endfor;
      endif;

      for p: Port do
        switch setting.role[p]
          case Parent:
            if !setting.tree then
              if Head(p) != Empty then PopHead(p); endif;
            elsif Head(p) = Data & ChildCredits() & lout_count < LOUT_DEPTH then
              -- broadcast
              PopHead(p);
              for q: Port do
                if setting.role[q] = Child then Reserve(q); fed[q] := true; endif;
              endfor;
              Reserve(LOCAL);
              fed[LOCAL] := true;
            elsif Head(p) = Other & ChildCredits() then
              -- config forward
              PopHead(p);
              for q: Port do
                if setting.role[q] = Child then Reserve(q); fed[q] := true; endif;
              endfor;
            endif;
          case Bypass:
            if Head(p) != Empty & tx[Opposite(p)].credit > 0 then
              PopHead(p);
              Reserve(Opposite(p));
              fed[Opposite(p)] := true;
            endif;
          case Child:
            if Head(p) = Other then PopHead(p); endif;
          else
            if Head(p) != Empty then PopHead(p); endif;
        endswitch;
      endfor;
    endif;

    -- reduce and pass pipes
    for i := REDUCE_STAGES to 2 by -1 do
      reduce_pipe[i] := reduce_pipe[i - 1];
    endfor;
    reduce_pipe[1] := reduce_fire;
    for o: Output do
      if exits[o] then Deliver(o); endif;
      if !fed[o] then pass_reg[o] := false; endif;
    endfor;

    -- local output queue
    if lout_held > 0 & tx_ready then
      lout_held := lout_held - 1;
      lout_count := lout_count - 1;
    endif;

    -- partner side of each transmit port
    for p: Port do
      if tx[p].returned then
        assert tx[p].credit < DEPTH "transmit counter above the queue depth";
        tx[p].credit := tx[p].credit + 1;
      endif;
      tx[p].returned := take[p];
      if take[p] then tx[p].partner_count := tx[p].partner_count - 1; endif;
    endfor;

    -- receive pipes and credit pulses
    for p: Port do
      if rx[p].pulse then
        assert rx[p].partner_credit < DEPTH "partner counter above the queue depth";
        rx[p].partner_credit := rx[p].partner_credit + 1;
      endif;
      rx[p].pulse := rx[p].owed > 0;
      if rx[p].owed > 0 then rx[p].owed := rx[p].owed - 1; endif;
      if rx[p].tile_reg != Empty then
        assert rx[p].count < DEPTH "push into a full receive queue";
        rx[p].queue[rx[p].count] := rx[p].tile_reg;
        rx[p].count := rx[p].count + 1;
      endif;
      rx[p].tile_reg := rx[p].pin_reg;
      rx[p].pin_reg := arrive[p];
      if arrive[p] != Empty then
        rx[p].partner_credit := rx[p].partner_credit - 1;
      endif;
      if arrive[p] = Own | arrive[p] = Other then configs_left := 0; endif;
      if arrive[p] = Data then data_left[p] := data_left[p] - 1; endif;
    endfor;

    -- local operand queue
    if local_pop then
      for i: 0..LOCAL_DEPTH-2 do CopyIndex(local_queue[i], local_queue[i + 1]); endfor;
      undefine local_queue[LOCAL_DEPTH - 1];
      local_count := local_count - 1;
    endif;
    if !isundefined(read_loop[READ_STAGES]) then
      assert local_count < LOCAL_DEPTH "local operand queue overflow";
      local_queue[local_count] := read_loop[READ_STAGES];
      local_count := local_count + 1;
    endif;

    -- chunk buffer read loop, counting entries less this cycle's pop
    if !stop & Reducing() & chunk_loaded = setting.length & chunk_read < setting.length
       & local_count + ReadsInFlight() - (local_pop ? 1 : 0) < LOCAL_DEPTH then
      read := true;
      entry := chunk_read;
      chunk_read := chunk_read + 1;
    endif;
    for i := READ_STAGES to 2 by -1 do
      CopyIndex(read_loop[i], read_loop[i - 1]);
    endfor;
    if read then read_loop[1] := entry; else undefine read_loop[1]; endif;

    -- chunk buffer load and the next chunk
    loaded_now := rx_ready;
    if loaded_now then
      assert chunk_loaded < setting.length "chunk buffer loaded past its length";
      chunk_loaded := chunk_loaded + 1;
    endif;
    if chunk_read = setting.length & chunk_loaded = setting.length & !read then
      chunk_loaded := 0;
      chunk_read := 0;
    endif;
    rx_ready := Reducing() & chunk_loaded < setting.length & chunk_read = 0;

    if !applied then settle := false; endif;
  end;
endruleset;

-- PROPERTIES

invariant "receive credits conserved"
  forall p: Port do rx[p].partner_credit + RxHeld(p) = DEPTH end;

invariant "transmit credits conserved"
  forall p: Port do
    tx[p].credit + ReservedFor(p) + tx[p].partner_count + (tx[p].returned ? 1 : 0) = DEPTH
  end;

invariant "local output count matches"
  lout_count = lout_held + ReservedFor(LOCAL);

-- a data flit may wait at a child head for an input that the partners no longer send
liveness "every started flit leaves"
  !PROGRESS | PipesEmpty() & lout_held = 0
  & forall p: Port do
      rx[p].pin_reg = Empty & rx[p].tile_reg = Empty & tx[p].partner_count = 0
      & forall i: 0..DEPTH-1 do
          rx[p].queue[i] = Empty | rx[p].queue[i] = Data & setting.role[p] = Child
        end
    end;
