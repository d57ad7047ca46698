-- Whitney-RBR observer release between the two bridges of a ring

const
  QSIZE : 3;
  ESCAPE : 1;
  SLOTS : 3;
  OBS_THRESHOLD : 1;

type
  Bridge : 0..1;
  Class : scalarset(2);
  Pos : 0..SLOTS-1;
  Fill : 0..QSIZE;
  Index : 0..QSIZE-1;
  Count : 0..QSIZE+1;

  Flit : record
    valid : boolean;
    cls : Class;
  end;

-- Bridge b has its P_IN at position b and the node sits at the last position,
-- so a flit from the node passes bridge 0 first and bridge 1 next. Each bridge
-- ejects into its own queue toward the global ring, which drains at will.
var
  slot : array [Pos] of Flit;
  pending : Flit;
  queue : array [Bridge] of array [Index] of Flit;
  fill : array [Bridge] of Fill;
  report : array [Bridge] of Flit;
  count : array [Bridge] of array [Class] of Count;

  watching : array [Bridge] of boolean;
  watch_cls : array [Bridge] of Class;
  due : array [Bridge] of Pos;
  deny : array [Bridge] of 0..OBS_THRESHOLD;

  taken : array [Bridge] of boolean;
  live : array [Class] of 0..8;

-- helpers
procedure Blank(var f : Flit);
begin
  f.valid := false;
  undefine f.cls;
end;

function Total(b : Bridge) : 0..QSIZE+2;
var
  n : 0..QSIZE+2;
begin
  n := 0;
  for k : Class do
    n := n + count[b][k];
  endfor;
  return n;
end;

function Fits(b : Bridge; c : Class; extra : Class; added : 0..1) : boolean;
var
  total : 0..QSIZE+3;
  free : -QSIZE-3..QSIZE;
  ck : 0..QSIZE+2;
  own : 0..QSIZE+2;
begin
  total := Total(b) + added;
  free := QSIZE - total;
  for k : Class do
    ck := count[b][k];
    if k = extra then
      ck := ck + added;
    endif;
    if ck < ESCAPE then
      free := free - (ESCAPE - ck);
    endif;
    if k = c then
      own := ck;
    endif;
  endfor;
  return total < QSIZE & (own < ESCAPE | free > 0);
end;

function Admissible(b : Bridge; c : Class) : boolean;
begin
  return Fits(b, c, c, 0);
end;

-- rule 6, with the reserved class guarded only while it can enter
function Throttled(b : Bridge; c : Class) : boolean;
begin
  if !(watching[b] & deny[b] = OBS_THRESHOLD) then
    return false;
  endif;
  return Admissible(b, watch_cls[b]) & !Fits(b, watch_cls[b], c, 1);
end;

function Present(c : Class) : 0..8;
var
  n : 0..8;
begin
  n := 0;
  for p : Pos do
    if slot[p].valid then
      if slot[p].cls = c then n := n + 1; endif;
    endif;
  endfor;
  if pending.valid then
    if pending.cls = c then n := n + 1; endif;
  endif;
  for b : Bridge do
    for i : Index do
      if i < fill[b] then
        if queue[b][i].cls = c then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function Physical(b : Bridge; c : Class) : 0..QSIZE;
var
  n : 0..QSIZE;
begin
  n := 0;
  for i : Index do
    if i < fill[b] then
      if queue[b][i].cls = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

startstate
begin
  for p : Pos do
    Blank(slot[p]);
  endfor;
  Blank(pending);
  for b : Bridge do
    for i : Index do
      Blank(queue[b][i]);
    endfor;
    fill[b] := 0;
    Blank(report[b]);
    for k : Class do
      count[b][k] := 0;
    endfor;
    watching[b] := false;
    undefine watch_cls[b];
    undefine due[b];
    undefine deny[b];
    taken[b] := false;
  endfor;
  for k : Class do
    live[k] := 0;
  endfor;
end;

-- The node makes a flit for another ring between two cycles.
ruleset c : Class do
  rule "node makes a flit"
    !pending.valid
  ==>
  begin
    pending.valid := true;
    pending.cls := c;
    live[c] := live[c] + 1;
  end;
endruleset;

-- One rule is one clock cycle. drain0 and drain1 say whether the global ring
-- takes the head of each bridge's queue in this cycle.
ruleset drain0 : boolean; drain1 : boolean do
rule "cycle"
  (drain0 -> fill[0] > 0) & (drain1 -> fill[1] > 0)
==>
var
  f : array [Bridge] of Flit;
  due_now : array [Bridge] of boolean;
  match : array [Bridge] of boolean;
  grant : array [Bridge] of boolean;
  drain : array [Bridge] of boolean;
  leaving : array [Bridge] of Flit;
  out : array [Bridge] of Flit;
  node_in : Flit;
  n : 0..QSIZE+2;
begin
  drain[0] := drain0;
  drain[1] := drain1;

  -- requests, observer compare and grants
  for b : Bridge do
    f[b] := slot[b];
    due_now[b] := false;
    match[b] := false;
    if watching[b] then
      due_now[b] := due[b] = 0;
      if due_now[b] & f[b].valid then
        match[b] := f[b].cls = watch_cls[b];
      endif;
    endif;
    grant[b] := false;
    if f[b].valid then
      if Admissible(b, f[b].cls) then
        grant[b] := match[b] & deny[b] + 1 >= OBS_THRESHOLD | !Throttled(b, f[b].cls);
      endif;
    endif;
  endfor;

  -- the other bridge takes the watched flit out of its slot
  if watching[0] then
    if due[0] = SLOTS - 1 & grant[1] then
      taken[0] := true;
    endif;
  endif;
  if watching[1] then
    if due[1] = 1 & grant[0] then
      taken[1] := true;
    endif;
  endif;

  -- queues: the global ring takes the head, the grant writes the tail
  for b : Bridge do
    Blank(leaving[b]);
    if drain[b] then
      leaving[b] := queue[b][0];
      for i : Index do
        if i + 1 < fill[b] then
          queue[b][i] := queue[b][i + 1];
        endif;
      endfor;
      fill[b] := fill[b] - 1;
      Blank(queue[b][fill[b]]);
      live[leaving[b].cls] := live[leaving[b].cls] - 1;
    endif;
    if grant[b] then
      if fill[b] = QSIZE then
        error "write into a full queue";
      endif;
      queue[b][fill[b]] := f[b];
      fill[b] := fill[b] + 1;
      Blank(out[b]);
    else
      out[b] := f[b];
    endif;
  endfor;

  -- count registers
  for b : Bridge do
    for k : Class do
      n := count[b][k];
      if grant[b] then
        if f[b].cls = k then n := n + 1; endif;
      endif;
      if report[b].valid then
        if report[b].cls = k then
          if n = 0 then
            error "dequeue report for a class with no count";
          endif;
          n := n - 1;
        endif;
      endif;
      count[b][k] := n;
    endfor;
    report[b] := leaving[b];
  endfor;

  -- observer (rule 5)
  for b : Bridge do
    if !watching[b] then
      if f[b].valid & !grant[b] then
        watching[b] := true;
        watch_cls[b] := f[b].cls;
        deny[b] := 0;
        due[b] := SLOTS - 1;
        taken[b] := false;
      endif;
    elsif due_now[b] then
      if match[b] & !grant[b] then
        cover "a same-header flit inherits a reservation"
          taken[b] & deny[b] = OBS_THRESHOLD;
        if deny[b] < OBS_THRESHOLD then
          deny[b] := deny[b] + 1;
        endif;
        due[b] := SLOTS - 1;
        taken[b] := false;
      else
        cover "a reservation is released after the other bridge took its flit"
          taken[b] & deny[b] = OBS_THRESHOLD;
        watching[b] := false;
        undefine watch_cls[b];
        undefine due[b];
        undefine deny[b];
        taken[b] := false;
      endif;
    else
      due[b] := due[b] - 1;
    endif;
  endfor;

  -- reservation ends at the first due cycle without its flit
  for b : Bridge do
    if due_now[b] & watching[b] then
      assert match[b] "reservation outlives its flit";
    endif;
  endfor;

  -- the node injects into an empty slot, and the ring moves
  node_in := slot[SLOTS - 1];
  if !node_in.valid & pending.valid then
    node_in := pending;
    Blank(pending);
  endif;
  slot[0] := node_in;
  slot[1] := out[0];
  slot[2] := out[1];
end;
endruleset;

invariant "no flit lost or duplicated"
  forall k : Class do live[k] = Present(k) end;

invariant "counts never below the physical occupancy"
  forall b : Bridge do forall k : Class do count[b][k] >= Physical(b, k) end end;
