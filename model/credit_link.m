-- Credit link between two engines, with the host configuring through the first.

const
  DEPTH: 2;                -- receive queue entries and counter reset value
  SEQS: 4;
  LOCAL_FLITS: 2;          -- local entries each node may send
  RESETS: 1;

  -- 0 two passes, 1 deepest first without the first pass,
  -- 2 tree to ring from the host outward, 3 tree to ring without repeating the first pass
  SCRIPT: 0;

  ONE_SIDED_RESET: false;  -- reset the far node while its partner runs

  HOST: 2;
  NONE: 4;

type
  Node: 0..1;              -- 0 next to the host, 1 behind it
  Side: 0..2;               -- the two nodes and the host
  Port: 0..1;              -- 0 toward the host, 1 away from it
  Dir: 0..3;               -- host to 0, 0 to host, 0 to 1, 1 to 0
  DirOrNone: 0..4;
  Role: enum { Off, Parent, Child };
  Kind: enum { Data, Config };

  Setting: record
    tree: boolean;
    role: array [Port] of Role;
  end;

  Flit: record
    kind: Kind;
    seq: 0..SEQS-1;
    value: boolean;
    target: Node;
    setting: Setting;
  end;

  Fifo: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of Flit;
  end;

  Link: record
    credit: 0..DEPTH;
    wire: Fifo;
    queue: Fifo;
    returning: 0..DEPTH+2;
    next: 0..SEQS-1;
    expect: 0..SEQS-1;
    sent: array [0..SEQS-1] of boolean;
  end;

  Engine: record
    setting: Setting;
    local_left: 0..LOCAL_FLITS;
  end;

  Step: record
    checkpoint: boolean;
    ring: boolean;         -- checkpoint expects the ring, else the tree
    target: Node;
    setting: Setting;
  end;

var
  link: array [Dir] of Link;
  node: array [Node] of Engine;
  step: 0..15;             -- host's script position
  in_reset: array [Side] of boolean;
  entered: array [Side] of boolean;
  window: boolean;
  resets_left: 0..RESETS;

-- TOPOLOGY

function InDir(n: Node; p: Port): DirOrNone;
begin
  if n = 0 & p = 0 then return 0; endif;
  if n = 0 & p = 1 then return 3; endif;
  if n = 1 & p = 0 then return 2; endif;
  return NONE;
end;

function OutDir(n: Node; p: Port): DirOrNone;
begin
  if n = 0 & p = 0 then return 1; endif;
  if n = 0 & p = 1 then return 2; endif;
  if n = 1 & p = 0 then return 3; endif;
  return NONE;
end;

function Sender(d: Dir): Side;
begin
  switch d
    case 0: return HOST;
    case 1: return 0;
    case 2: return 0;
    else return 1;
  endswitch;
end;

function Receiver(d: Dir): Side;
begin
  switch d
    case 0: return 0;
    case 1: return HOST;
    case 2: return 1;
    else return 0;
  endswitch;
end;

-- SETTINGS

function MakeSetting(tree: boolean; up: Role; down: Role): Setting;
var s: Setting;
begin
  s.tree := tree;
  s.role[0] := up;
  s.role[1] := down;
  return s;
end;

-- first pass: port toward the host is a parent
function FirstPass(n: Node): Setting;
begin
  if n = 0 then return MakeSetting(true, Parent, Child); endif;
  return MakeSetting(true, Parent, Off);
end;

-- node 0 is the root
function TreeSetting(n: Node): Setting;
begin
  if n = 0 then return MakeSetting(true, Off, Child); endif;
  return MakeSetting(true, Parent, Off);
end;

-- node 1 is the ring's head, node 0 its tail
function RingSetting(n: Node): Setting;
begin
  if n = 0 then return MakeSetting(false, Off, Child); endif;
  return MakeSetting(false, Parent, Off);
end;

function ResetSetting(): Setting;
begin
  return MakeSetting(true, Off, Off);
end;

function Valid(s: Setting): boolean;
var parents: 0..2; children: 0..2;
begin
  parents := 0;
  children := 0;
  for p: Port do
    if s.role[p] = Parent then parents := parents + 1; endif;
    if s.role[p] = Child then children := children + 1; endif;
  endfor;
  return parents <= 1 & (s.tree | children <= 1);
end;

-- HOST SCRIPT

function Configure(n: Node; s: Setting): Step;
var e: Step;
begin
  e.checkpoint := false;
  undefine e.ring;
  e.target := n;
  e.setting := s;
  return e;
end;

function Checkpoint(ring: boolean): Step;
var e: Step;
begin
  undefine e;
  e.checkpoint := true;
  e.ring := ring;
  return e;
end;

function ScriptLength(): 0..15;
begin
  switch SCRIPT
    case 0: return 13;
    case 1: return 3;
    case 2: return 7;
    else return 7;
  endswitch;
end;

function TreeSteps(i: 0..15): Step;
begin
  switch i
    case 0: return Configure(0, FirstPass(0));
    case 1: return Configure(1, FirstPass(1));
    case 2: return Configure(0, TreeSetting(0));
    else return Checkpoint(false);
  endswitch;
end;

function ScriptStep(i: 0..15): Step;
begin
  switch SCRIPT
    case 0:
      if i < 4 then return TreeSteps(i); endif;
      switch i
        case 4: return Configure(0, FirstPass(0));
        case 5: return Configure(1, FirstPass(1));
        case 6: return Configure(1, RingSetting(1));
        case 7: return Configure(0, RingSetting(0));
        case 8: return Checkpoint(true);
        case 9: return Configure(0, FirstPass(0));
        case 10: return Configure(1, FirstPass(1));
        case 11: return Configure(0, TreeSetting(0));
        else return Checkpoint(false);
      endswitch;
    case 1:
      switch i
        case 0: return Configure(1, TreeSetting(1));
        case 1: return Configure(0, TreeSetting(0));
        else return Checkpoint(false);
      endswitch;
    case 2:
      if i < 4 then return TreeSteps(i); endif;
      switch i
        case 4: return Configure(0, RingSetting(0));
        case 5: return Configure(1, RingSetting(1));
        else return Checkpoint(true);
      endswitch;
    else
      if i < 4 then return TreeSteps(i); endif;
      switch i
        case 4: return Configure(1, RingSetting(1));
        case 5: return Configure(0, RingSetting(0));
        else return Checkpoint(true);
      endswitch;
  endswitch;
end;

function IsCheckpoint(i: 0..15): boolean;
var e: Step;
begin
  e := ScriptStep(i);
  return e.checkpoint;
end;

-- QUEUES

procedure Push(var q: Fifo; f: Flit);
begin
  assert q.count < DEPTH "push into a full queue";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure PopHead(var q: Fifo);
begin
  for i: 0..DEPTH-2 do
    q.entry[i] := q.entry[i + 1];
  endfor;
  undefine q.entry[DEPTH - 1];
  q.count := q.count - 1;
end;

procedure Empty(var q: Fifo);
begin
  undefine q.entry;
  q.count := 0;
end;

-- LINK ENDS

function Running(e: Side): boolean;
begin
  return !in_reset[e];
end;

function LinkReady(d: DirOrNone): boolean;
begin
  return d != NONE & link[d].credit > 0;
end;

procedure Send(d: Dir; f: Flit);
var g: Flit;
begin
  assert link[d].credit > 0 "send without a credit";
  g := f;
  g.seq := link[d].next;
  link[d].next := (link[d].next + 1) % SEQS;
  link[d].credit := link[d].credit - 1;
  if g.kind = Data then
    link[d].sent[g.seq] := g.value;
  endif;
  Push(link[d].wire, g);
end;

procedure ReturnEntry(d: Dir);
begin
  PopHead(link[d].queue);
  link[d].returning := link[d].returning + 1;
end;

function DataFlit(v: boolean): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := Data;
  f.value := v;
  return f;
end;

-- ENGINE FLOWS

function Parents(n: Node): 0..2;
var c: 0..2;
begin
  c := 0;
  for p: Port do
    if node[n].setting.role[p] = Parent then c := c + 1; endif;
  endfor;
  return c;
end;

function Children(n: Node): 0..2;
var c: 0..2;
begin
  c := 0;
  for p: Port do
    if node[n].setting.role[p] = Child then c := c + 1; endif;
  endfor;
  return c;
end;

-- every child port can take a flit (ports with no link count as ready)
function ChildrenReady(n: Node): boolean;
begin
  for p: Port do
    if node[n].setting.role[p] = Child & OutDir(n, p) != NONE then
      if link[OutDir(n, p)].credit = 0 then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure SendChildren(n: Node; f: Flit);
begin
  for p: Port do
    if node[n].setting.role[p] = Child & OutDir(n, p) != NONE then
      Send(OutDir(n, p), f);
    endif;
  endfor;
end;

function ParentPort(n: Node): Port;
begin
  if node[n].setting.role[0] = Parent then return 0; endif;
  return 1;
end;

procedure Apply(n: Node; s: Setting);
var d: DirOrNone; kept: Fifo; changed: boolean;
begin
  if Valid(s) then
    for p: Port do
      d := InDir(n, p);
      changed := s.tree != node[n].setting.tree | s.role[p] != node[n].setting.role[p];
      if d != NONE & changed then
        Empty(kept);
        for i: 0..DEPTH-1 do
          if i < link[d].queue.count then
            if link[d].queue.entry[i].kind = Config then
              Push(kept, link[d].queue.entry[i]);
            else
              link[d].returning := link[d].returning + 1;
            endif;
          endif;
        endfor;
        link[d].queue := kept;
      endif;
    endfor;
    node[n].setting := s;
  endif;
end;

-- RESET

procedure ResetEnd(e: Side);
begin
  in_reset[e] := true;
  entered[e] := true;
  for d: Dir do
    if Receiver(d) = e then
      Empty(link[d].queue);
      link[d].expect := 0;
      undefine link[d].sent;
    endif;
    if Sender(d) = e then
      link[d].credit := DEPTH;
      link[d].next := 0;
    endif;
  endfor;
  if e = HOST then
    step := 0;
  else
    node[e].setting := ResetSetting();
  endif;
end;

function QuietInto(e: Side): boolean;
begin
  for d: Dir do
    if Receiver(d) = e & link[d].wire.count > 0 then return false; endif;
    if Sender(d) = e & link[d].returning > 0 then return false; endif;
  endfor;
  return true;
end;

-- HOST

function ConfigsInFlight(): boolean;
begin
  for d: Dir do
    for i: 0..DEPTH-1 do
      if i < link[d].wire.count then
        if link[d].wire.entry[i].kind = Config then return true; endif;
      endif;
      if i < link[d].queue.count then
        if link[d].queue.entry[i].kind = Config then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- the host starts only once every engine is out of reset
function HostMayRun(): boolean;
begin
  return !window & !in_reset[0] & !in_reset[1] & !in_reset[HOST];
end;

startstate
begin
  undefine link;
  undefine node;
  for d: Dir do
    link[d].credit := DEPTH;
    Empty(link[d].wire);
    Empty(link[d].queue);
    link[d].returning := 0;
    link[d].next := 0;
    link[d].expect := 0;
  endfor;
  for n: Node do
    node[n].setting := ResetSetting();
    node[n].local_left := LOCAL_FLITS;
  endfor;
  for e: Side do
    in_reset[e] := false;
    entered[e] := false;
  endfor;
  step := 0;
  window := false;
  resets_left := RESETS;
end;

-- WIRES

ruleset d: Dir do
  rule "flit reaches the receive queue"
    link[d].wire.count > 0
  ==>
  var f: Flit;
  begin
    f := link[d].wire.entry[0];
    PopHead(link[d].wire);
    if Running(Receiver(d)) then
      assert f.seq = link[d].expect "flit lost, duplicated or out of order";
      if f.kind = Data then
        assert f.value = link[d].sent[f.seq] "data corrupted";
      endif;
      undefine link[d].sent[f.seq];
      link[d].expect := (link[d].expect + 1) % SEQS;
      Push(link[d].queue, f);
    endif;
  end;

  rule "credit reaches the sender"
    link[d].returning > 0
  ==>
  begin
    link[d].returning := link[d].returning - 1;
    if Running(Sender(d)) then
      assert link[d].credit < DEPTH "credit counter above the queue depth";
      link[d].credit := link[d].credit + 1;
    endif;
  end;
endruleset;

-- HOST

rule "host sends the next config"
  HostMayRun() & step < ScriptLength() & !IsCheckpoint(step) & link[0].credit > 0
==>
var f: Flit; e: Step;
begin
  e := ScriptStep(step);
  undefine f;
  f.kind := Config;
  f.target := e.target;
  f.setting := e.setting;
  Send(0, f);
  step := step + 1;
end;

rule "host checks the settings"
  HostMayRun() & step < ScriptLength() & IsCheckpoint(step) & !ConfigsInFlight()
==>
var e: Step;
begin
  e := ScriptStep(step);
  for n: Node do
    if e.ring then
      assert node[n].setting = RingSetting(n) "ring not configured";
    else
      assert node[n].setting = TreeSetting(n) "tree not configured";
    endif;
  endfor;
  step := step + 1;
end;

rule "host takes a flit"
  Running(HOST) & link[1].queue.count > 0
==>
begin
  ReturnEntry(1);
end;

-- NODES

ruleset n: Node do
  rule "local entry sent alone"
    Running(n) & node[n].local_left > 0 & Children(n) = 0 & Parents(n) = 1
    & LinkReady(OutDir(n, ParentPort(n)))
  ==>
  begin
    node[n].local_left := node[n].local_left - 1;
    Send(OutDir(n, ParentPort(n)), DataFlit(n = 0));
  end;

  rule "reduce"
    Running(n) & Children(n) > 0
    & forall p: Port do
        node[n].setting.role[p] = Child ->
          InDir(n, p) != NONE & link[InDir(n, p)].queue.count > 0
          & link[InDir(n, p)].queue.entry[0].kind = Data
      end
    & (Parents(n) = 1 -> LinkReady(OutDir(n, ParentPort(n))))
    & (Parents(n) = 0 & node[n].setting.tree -> ChildrenReady(n))
  ==>
  var sum: boolean;
  begin
    sum := n = 1;
    for p: Port do
      if node[n].setting.role[p] = Child then
        sum := sum != link[InDir(n, p)].queue.entry[0].value;
        ReturnEntry(InDir(n, p));
      endif;
    endfor;
    if Parents(n) = 1 then
      Send(OutDir(n, ParentPort(n)), DataFlit(sum));
    elsif node[n].setting.tree then
      SendChildren(n, DataFlit(sum));
    endif;
  end;

  ruleset p: Port do
    rule "queue head"
      Running(n) & InDir(n, p) != NONE & link[InDir(n, p)].queue.count > 0
      & !(link[InDir(n, p)].queue.entry[0].kind = Data & node[n].setting.role[p] = Child)
      & !(node[n].setting.tree & node[n].setting.role[p] = Parent & !ChildrenReady(n)
          & !(link[InDir(n, p)].queue.entry[0].kind = Config
              & link[InDir(n, p)].queue.entry[0].target = n))
    ==>
    var f: Flit; forward: boolean;
    begin
      f := link[InDir(n, p)].queue.entry[0];
      ReturnEntry(InDir(n, p));
      forward := node[n].setting.tree & node[n].setting.role[p] = Parent;
      if f.kind = Config & f.target = n then
        Apply(n, f.setting);
      elsif forward then
        SendChildren(n, f);
      endif;
    end;
  endruleset;
endruleset;

-- RESET

rule "reset window opens"
  resets_left > 0 & !window & HostMayRun()
==>
begin
  resets_left := resets_left - 1;
  window := true;
  for e: Side do entered[e] := false; endfor;
end;

ruleset e: Side do
  rule "end enters reset"
    window & !entered[e] & (ONE_SIDED_RESET -> e = 1)
  ==>
  begin
    ResetEnd(e);
  end;

  -- rst_n is held long enough for every partner to be in reset and the link to empty
  rule "end leaves reset"
    window & in_reset[e] & QuietInto(e)
    & (!ONE_SIDED_RESET -> forall x: Side do entered[x] end)
  ==>
  begin
    in_reset[e] := false;
    if forall x: Side do !in_reset[x] end then
      window := false;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "credits conserved on a running link"
  window | forall d: Dir do
    link[d].credit + link[d].wire.count + link[d].queue.count + link[d].returning = DEPTH
  end;

liveness "traffic drains and the script completes"
  step = ScriptLength() & !window
  & forall d: Dir do
      link[d].wire.count = 0 & link[d].queue.count = 0 & link[d].returning = 0
      & link[d].credit = DEPTH
    end;
