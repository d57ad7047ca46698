-- Whitney-RBR transfer protocol

const
  QSIZE : 3;
  ESCAPE : 1;
  SLOTS : 2;
  OBS_THRESHOLD : 1;
  IG_THRESHOLD : 2;

  -- A port waits at most 12 cycles for an injection outside a swap at these
  -- sizes, so a wait of 13 fails the bounded-progress check.
  IG_BOUND : 13;

  -- The ghost run sets this false: the inhibits are then free and one flit
  -- is marked and followed.
  COORDINATED : true;

type
  Ring : scalarset(2);
  Class : scalarset(2);
  Pos : 0..SLOTS-1;
  Fill : 0..QSIZE;
  Index : 0..QSIZE-1;
  Count : 0..QSIZE+1;
  Owner : enum { NOBODY, PORT, NODE };

  Flit : record
    valid : boolean;
    cls : Class;
    dst : Ring;
    mark : boolean;
  end;

  Queue : record
    n : Fill;
    entry : array [Index] of Flit;
  end;

  Report : record
    valid : boolean;
    cls : Class;
  end;

-- Ring r holds the bridge port r at position 0 (its P_IN) and node r at the
-- last position. Port r injects queue r into ring r and ejects into the queue
-- of the other port.
var
  slot : array [Ring] of array [Pos] of Flit;
  queue : array [Ring] of Queue;
  report : array [Ring] of Report;
  count : array [Ring] of array [Class] of Count;

  watching : array [Ring] of boolean;
  watch_cls : array [Ring] of Class;
  due : array [Ring] of Pos;
  deny : array [Ring] of 0..OBS_THRESHOLD;

  starve : array [Ring] of 0..IG_THRESHOLD;
  hungry : array [Ring] of 0..IG_BOUND;
  ig_req : array [Ring] of boolean;
  ig_inhibit : array [Ring] of boolean;
  pending : array [Ring] of Flit;
  node_starve : array [Ring] of 0..IG_BOUND;
  node_inhibit : array [Ring] of boolean;
  selected : array [Ring] of Owner;
  last : array [Ring] of Owner;

  live : array [Ring] of array [Class] of 0..16;
  marked : enum { UNUSED, LIVE };
  mark_cls : Class;
  mark_src : Ring;
  mark_ahead : Fill;

-- flit helpers
procedure Blank(var f : Flit);
begin
  f.valid := false;
  undefine f.cls;
  undefine f.dst;
  undefine f.mark;
end;

function Other(r : Ring) : Ring;
begin
  for s : Ring do
    if s != r then
      return s;
    endif;
  endfor;
  error "ring without a partner";
end;

procedure Pop(var q : Queue);
begin
  for i : Index do
    if i + 1 < q.n then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.n := q.n - 1;
  Blank(q.entry[q.n]);
end;

-- admission from the count registers (rule 2)
function Admits(total : 0..QSIZE+2; free : -QSIZE-2..QSIZE+2; own : 0..QSIZE+2) : boolean;
begin
  return total < QSIZE & (own < ESCAPE | free > 0);
end;

function Total(d : Ring) : 0..QSIZE+2;
var
  n : 0..QSIZE+2;
begin
  n := 0;
  for k : Class do
    n := n + count[d][k];
  endfor;
  return n;
end;

function Borrow(d : Ring; extra : Class; added : 0..1) : 0..QSIZE+2;
var
  n : 0..QSIZE+2;
  ck : 0..QSIZE+2;
begin
  n := 0;
  for k : Class do
    ck := count[d][k];
    if k = extra then
      ck := ck + added;
    endif;
    if ck < ESCAPE then
      n := n + ESCAPE - ck;
    endif;
  endfor;
  return n;
end;

function Admissible(d : Ring; c : Class) : boolean;
begin
  return Admits(Total(d), QSIZE - Total(d) - Borrow(d, c, 0), count[d][c]);
end;

-- Rule 6 keeps the reserved class admissible. While that class cannot enter
-- anyway, only escape entries are left and they are not throttled.
function Throttled(d : Ring; c : Class) : boolean;
var
  r : Ring;
  k : Class;
  own : 0..QSIZE+2;
begin
  r := Other(d);
  if !(watching[r] & deny[r] = OBS_THRESHOLD) then
    return false;
  endif;
  k := watch_cls[r];
  if !Admissible(d, k) then
    return false;
  endif;
  own := count[d][k];
  if k = c then
    own := own + 1;
  endif;
  return !Admits(Total(d) + 1, QSIZE - Total(d) - 1 - Borrow(d, c, 1), own);
end;

-- ghost views
function Physical(q : Ring; c : Class) : 0..QSIZE;
var
  n : 0..QSIZE;
begin
  n := 0;
  for i : Index do
    if i < queue[q].n then
      if queue[q].entry[i].cls = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Present(d : Ring; c : Class) : 0..16;
var
  n : 0..16;
begin
  n := 0;
  for r : Ring do
    for p : Pos do
      if slot[r][p].valid then
        if slot[r][p].dst = d & slot[r][p].cls = c then n := n + 1; endif;
      endif;
    endfor;
    for i : Index do
      if i < queue[r].n then
        if queue[r].entry[i].dst = d & queue[r].entry[i].cls = c then n := n + 1; endif;
      endif;
    endfor;
    if pending[r].valid then
      if pending[r].dst = d & pending[r].cls = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function MarkCount() : 0..16;
var
  n : 0..16;
begin
  n := 0;
  for r : Ring do
    for p : Pos do
      if slot[r][p].valid then
        if slot[r][p].mark then n := n + 1; endif;
      endif;
    endfor;
    for i : Index do
      if i < queue[r].n then
        if queue[r].entry[i].mark then n := n + 1; endif;
      endif;
    endfor;
    if pending[r].valid then
      if pending[r].mark then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Empty() : boolean;
begin
  for r : Ring do
    for p : Pos do
      if slot[r][p].valid then
        return false;
      endif;
    endfor;
    if queue[r].n > 0 | pending[r].valid then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  for r : Ring do
    for p : Pos do
      Blank(slot[r][p]);
    endfor;
    queue[r].n := 0;
    for i : Index do
      Blank(queue[r].entry[i]);
    endfor;
    report[r].valid := false;
    undefine report[r].cls;
    for k : Class do
      count[r][k] := 0;
      live[r][k] := 0;
    endfor;
    watching[r] := false;
    undefine watch_cls[r];
    undefine due[r];
    undefine deny[r];
    starve[r] := 0;
    hungry[r] := 0;
    ig_req[r] := false;
    ig_inhibit[r] := false;
    Blank(pending[r]);
    node_starve[r] := 0;
    node_inhibit[r] := false;
    selected[r] := NOBODY;
    last[r] := NODE;
  endfor;
  marked := UNUSED;
  undefine mark_cls;
  undefine mark_src;
  undefine mark_ahead;
end;

-- A node makes a flit for the other ring between two cycles. It may be marked
-- as the one flit that the ghost checks follow.
ruleset r : Ring; c : Class; m : boolean do
rule "node makes a flit"
  !pending[r].valid & (m -> !COORDINATED & marked = UNUSED)
==>
begin
  pending[r].valid := true;
  pending[r].cls := c;
  pending[r].dst := Other(r);
  pending[r].mark := m;
  live[Other(r)][c] := live[Other(r)][c] + 1;
  if m then
    marked := LIVE;
    mark_cls := c;
    mark_src := r;
  endif;
end;
endruleset;

-- one clock cycle
procedure Cycle();
var
  f : array [Ring] of Flit;
  want : array [Ring] of boolean;
  due_now : array [Ring] of boolean;
  match : array [Ring] of boolean;
  reserved : array [Ring] of boolean;
  admit : array [Ring] of boolean;
  grant : array [Ring] of boolean;
  swap : boolean;
  head : array [Ring] of Flit;
  injected : array [Ring] of boolean;
  normal : array [Ring] of boolean;
  out : array [Ring] of Flit;
  node_in : array [Ring] of Flit;
  node_out : array [Ring] of Flit;
  node_req : array [Ring] of boolean;
  old_starve : array [Ring] of 0..IG_THRESHOLD;
  old_selected : array [Ring] of Owner;
  q : Ring;
  n : 0..QSIZE+2;
begin
  -- requests from P_IN
  for r : Ring do
    f[r] := slot[r][0];
    want[r] := false;
    if f[r].valid then
      want[r] := f[r].dst != r;
    endif;
    due_now[r] := false;
    match[r] := false;
    if watching[r] then
      due_now[r] := due[r] = 0;
      if due_now[r] & want[r] then
        match[r] := f[r].cls = watch_cls[r];
      endif;
    endif;
    reserved[r] := false;
    if match[r] then
      reserved[r] := deny[r] + 1 >= OBS_THRESHOLD;
    endif;
    admit[r] := false;
    if want[r] then
      admit[r] := Admissible(Other(r), f[r].cls);
    endif;
  endfor;

  -- grants (rules 3 and 6)
  for r : Ring do
    grant[r] := false;
    if admit[r] then
      grant[r] := reserved[r] | !Throttled(Other(r), f[r].cls);
    endif;
  endfor;

  -- swap (rule 4)
  swap := true;
  for r : Ring do
    swap := swap & want[r] & !grant[r] & !admit[r] & queue[r].n > 0;
  endfor;
  cover "a swap while a port is inhibited"
    swap & exists r : Ring do ig_inhibit[r] end;
  cover "a reserved request is granted"
    exists r : Ring do reserved[r] & grant[r] end;

  -- port outputs (rule 7)
  for r : Ring do
    head[r] := queue[r].entry[0];
    injected[r] := false;
    normal[r] := false;
    if swap then
      assert head[r].valid "swap grant without a head";
      out[r] := head[r];
      injected[r] := true;
    elsif grant[r] | !f[r].valid then
      if queue[r].n > 0 & !ig_inhibit[r] then
        out[r] := head[r];
        injected[r] := true;
        normal[r] := true;
      else
        Blank(out[r]);
      endif;
    else
      out[r] := f[r];
    endif;
  endfor;

  -- queue order of the marked flit
  for r : Ring do
    if injected[r] & marked = LIVE then
      if head[r].mark then
        assert mark_ahead = 0 "queue order broken";
        undefine mark_ahead;
      else
        for i : Index do
          if i < queue[r].n then
            if queue[r].entry[i].mark then
              assert mark_ahead > 0 "queue order broken";
              mark_ahead := mark_ahead - 1;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- dequeue, then the write of the same cycle
  for r : Ring do
    if injected[r] then
      Pop(queue[r]);
    endif;
  endfor;
  for r : Ring do
    q := Other(r);
    if grant[r] | swap then
      if queue[q].n = QSIZE then
        error "write into a full queue";
      endif;
      if f[r].mark then
        mark_ahead := queue[q].n;
      endif;
      cover "a write in the cycle in which the head leaves"
        injected[q];
      queue[q].entry[queue[q].n] := f[r];
      queue[q].n := queue[q].n + 1;
    endif;
  endfor;

  -- count registers: entering class at the grant, leaving class at the report
  for d : Ring do
    for k : Class do
      n := count[d][k];
      q := Other(d);
      if grant[q] | swap then
        if f[q].cls = k then
          n := n + 1;
        endif;
      endif;
      if report[d].valid then
        if report[d].cls = k then
          if n = 0 then
            error "dequeue report for a class with no count";
          endif;
          n := n - 1;
        endif;
      endif;
      if n > QSIZE + 1 then
        error "count beyond the queue size plus one";
      endif;
      count[d][k] := n;
    endfor;
    cover "an escape entry is borrowed"
      exists k : Class do Total(d) + Borrow(d, k, 0) > QSIZE end;
  endfor;

  -- dequeue reports
  for r : Ring do
    report[r].valid := injected[r];
    if injected[r] then
      report[r].cls := head[r].cls;
    else
      undefine report[r].cls;
    endif;
  endfor;

  -- observer (rule 5)
  for r : Ring do
    if !watching[r] then
      if want[r] & !(grant[r] | swap) then
        watching[r] := true;
        watch_cls[r] := f[r].cls;
        deny[r] := 0;
        due[r] := SLOTS - 1;
      endif;
    elsif due_now[r] then
      if match[r] & !(grant[r] | swap) then
        if deny[r] < OBS_THRESHOLD then
          deny[r] := deny[r] + 1;
        endif;
        due[r] := SLOTS - 1;
      else
        watching[r] := false;
        undefine watch_cls[r];
        undefine due[r];
        undefine deny[r];
      endif;
    else
      due[r] := due[r] - 1;
    endif;
  endfor;

  -- injection guarantee counts (rule 8)
  for r : Ring do
    old_starve[r] := starve[r];
    if normal[r] | !head[r].valid | !COORDINATED then
      starve[r] := 0;
    elsif starve[r] < IG_THRESHOLD then
      starve[r] := starve[r] + 1;
    endif;
  endfor;

  -- bounded progress: cycles since the port last injected outside a swap
  for r : Ring do
    if normal[r] | !head[r].valid | !COORDINATED then
      hungry[r] := 0;
    else
      assert hungry[r] + 1 < IG_BOUND "port starved past the bound";
      hungry[r] := hungry[r] + 1;
    endif;
  endfor;

  -- nodes: deliver, then inject into an empty slot
  for r : Ring do
    node_req[r] := node_starve[r] >= IG_THRESHOLD;
    node_in[r] := slot[r][SLOTS - 1];
    if node_in[r].valid then
      if node_in[r].dst = r then
        if node_in[r].mark then
          assert marked = LIVE "marked flit delivered twice";
          assert node_in[r].cls = mark_cls "class changed on the way";
          assert mark_src != r "flit delivered back to its source";
          marked := UNUSED;
          undefine mark_cls;
          undefine mark_src;
        endif;
        live[r][node_in[r].cls] := live[r][node_in[r].cls] - 1;
        Blank(node_in[r]);
      endif;
    endif;

    if !node_in[r].valid & pending[r].valid & !node_inhibit[r] then
      node_out[r] := pending[r];
      Blank(pending[r]);
      node_starve[r] := 0;
    else
      node_out[r] := node_in[r];
      if !pending[r].valid | !COORDINATED then
        node_starve[r] := 0;
      else
        assert node_starve[r] + 1 < IG_BOUND "node starved past the bound";
        node_starve[r] := node_starve[r] + 1;
      endif;
    endif;
  endfor;

  -- coordinators, one for each ring (Algorithm 3 of the technical report)
  for r : Ring do
    if COORDINATED then
      old_selected[r] := selected[r];
      if selected[r] = PORT & !ig_req[r] | selected[r] = NODE & !node_req[r] then
        selected[r] := NOBODY;
      endif;
      if selected[r] = NOBODY then
        if ig_req[r] & (!node_req[r] | last[r] = NODE) then
          selected[r] := PORT;
          last[r] := PORT;
        elsif node_req[r] then
          selected[r] := NODE;
          last[r] := NODE;
        endif;
      endif;
      ig_inhibit[r] := old_selected[r] = NODE;
      node_inhibit[r] := selected[r] = PORT;
      ig_req[r] := old_starve[r] >= IG_THRESHOLD;
    else
      ig_inhibit[r] := false;
    endif;
  endfor;

  -- rings move one position
  for r : Ring do
    for j : Pos do
      if j + 2 < SLOTS then
        slot[r][SLOTS - 1 - j] := slot[r][SLOTS - 2 - j];
      endif;
    endfor;
    slot[r][0] := node_out[r];
    slot[r][1] := out[r];
  endfor;
end;

rule "cycle"
  true
==>
begin
  Cycle();
end;

-- Without the coordinators, either port can be inhibited in any cycle.
ruleset a : Ring do
  rule "cycle with an inhibited port"
    !COORDINATED
  ==>
  begin
    ig_inhibit[a] := true;
    Cycle();
  end;
endruleset;

invariant "no flit lost, duplicated or changed in class"
  forall d : Ring do forall k : Class do live[d][k] = Present(d, k) end end;

invariant "each marked flit in exactly one place"
  MarkCount() = (marked = LIVE ? 1 : 0);

invariant "counts never below the physical occupancy"
  forall r : Ring do forall k : Class do count[r][k] >= Physical(r, k) end end;

liveness "every flit can still be delivered"
  COORDINATED -> Empty();
