-- Whitney-RBR credit pipeline

const
  QSIZE : 4;
  ESCAPE : 1;
  HEADS : 3;

type
  Class : scalarset(2);
  Entry : 0..QSIZE-1;
  Count : 0..QSIZE+2;
  Arrival : enum { NONE, PASS, EJECT };

  Flit : record
    valid : boolean;
    cls : Class;
    mark : boolean;
  end;

  Head : array [0..HEADS-1] of Flit;

-- One destination queue D with its counts in the switch. The flits written
-- into D come from the ports of the other ring, and D's own port ejects the
-- flits of its ring into other queues, which are not modelled.
var
  count : array [Class] of Count;

  grant_in : Flit;
  t_ej : Flit;
  s_out : Flit;
  p_wr : Flit;

  sram : array [Entry] of Flit;
  write_ptr : Entry;
  head_ptr : Entry;
  sram_out : Flit;
  p_syn : Flit;
  head : Head;
  heads : 0..HEADS;

  p_in : Arrival;
  p_dec : Arrival;
  gnt_eject : boolean;
  gnt_swap : boolean;
  deq : Flit;

  marked : enum { UNUSED, LIVE };
  mark_cls : Class;
  mark_ahead : 0..QSIZE+2;

-- flit helpers
procedure Blank(var f : Flit);
begin
  f.valid := false;
  undefine f.cls;
  undefine f.mark;
end;

function Marked(f : Flit) : boolean;
begin
  if f.valid then
    return f.mark;
  endif;
  return false;
end;

function OfClass(f : Flit; c : Class) : 0..1;
begin
  if f.valid then
    if f.cls = c then
      return 1;
    endif;
  endif;
  return 0;
end;

-- admission from the count registers (rule 2)
function Total() : 0..2*QSIZE+4;
var
  n : 0..2*QSIZE+4;
begin
  n := 0;
  for k : Class do
    n := n + count[k];
  endfor;
  return n;
end;

function Admissible(c : Class) : boolean;
var
  free : -2*QSIZE-4..QSIZE;
begin
  free := QSIZE - Total();
  for k : Class do
    if count[k] < ESCAPE then
      free := free - (ESCAPE - count[k]);
    endif;
  endfor;
  return Total() < QSIZE & (count[c] < ESCAPE | free > 0);
end;

-- The swap needs a head in cycle 2. Only registered state is used, so an
-- injection in cycle 1 must be ruled out by a passing flit in P_DEC.
function HeadReady() : boolean;
begin
  return heads >= 2 | heads = 1 & p_dec = PASS;
end;

-- An entry stays live from its write until its flit is injected. The read
-- ahead holds copies of the oldest entries.
function Stored() : 0..QSIZE;
var
  n : 0..QSIZE;
begin
  n := 0;
  for i : Entry do
    if sram[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ReadAhead() : 0..HEADS+2;
begin
  return heads + (sram_out.valid ? 1 : 0) + (p_syn.valid ? 1 : 0);
end;

function Physical(c : Class) : 0..QSIZE+6;
var
  n : 0..QSIZE+6;
begin
  n := OfClass(grant_in, c) + OfClass(t_ej, c) + OfClass(s_out, c) + OfClass(p_wr, c);
  for i : Entry do
    n := n + OfClass(sram[i], c);
  endfor;
  return n;
end;

function MarkCount() : 0..12;
var
  n : 0..12;
begin
  n := 0;
  if Marked(grant_in) then n := n + 1; endif;
  if Marked(t_ej) then n := n + 1; endif;
  if Marked(s_out) then n := n + 1; endif;
  if Marked(p_wr) then n := n + 1; endif;
  for i : Entry do
    if Marked(sram[i]) then n := n + 1; endif;
  endfor;
  return n;
end;

startstate
begin
  for k : Class do
    count[k] := 0;
  endfor;
  Blank(grant_in);
  Blank(t_ej);
  Blank(s_out);
  Blank(p_wr);
  for i : Entry do
    Blank(sram[i]);
  endfor;
  write_ptr := 0;
  head_ptr := 0;
  Blank(sram_out);
  Blank(p_syn);
  for i : 0..HEADS-1 do
    Blank(head[i]);
  endfor;
  heads := 0;
  p_in := NONE;
  p_dec := NONE;
  gnt_eject := false;
  gnt_swap := false;
  Blank(deq);
  marked := UNUSED;
  undefine mark_cls;
  undefine mark_ahead;
end;

-- One rule is one clock edge. The parameters are what the rest of the bridge
-- does in the cycle before it:
--   into     0 no write granted into D, 1 a grant of class c, 2 a swap in
--            which a flit of class c enters D
--   mark     the granted flit is the one that the ghost checks follow
--   arrive   what reaches P_IN of D's port at this edge
--   away     D's port's request is granted into its own destination
--   inhibit  ig_inhibit of D's port, as registered
ruleset into : 0..2; c : Class; mark : boolean; arrive : Arrival; away : boolean; inhibit : boolean do
rule "edge"
  (into = 1 -> Admissible(c)) &
  (into = 2 -> p_in = EJECT & !away & !Admissible(c) & HeadReady()) &
  (away -> p_in = EJECT) &
  (mark -> into > 0 & marked = UNUSED)
==>
var
  inject : boolean;
  normal : boolean;
  leaving : Flit;
  read : boolean;
  read_ptr : Entry;
  unread : 0..QSIZE;
  n : 0..QSIZE+3;
begin
  -- entries not yet read ahead
  read_ptr := (head_ptr + ReadAhead()) % QSIZE;
  unread := Stored() - ReadAhead();

  -- P_OUT mux of D's port in this cycle
  inject := false;
  if gnt_swap then
    assert heads > 0 "swap grant without a head";
    inject := true;
  elsif (p_dec = NONE | gnt_eject) & heads > 0 & !inhibit then
    inject := true;
  endif;
  normal := inject & !gnt_swap;
  Blank(leaving);
  if inject then
    leaving := head[0];
    assert leaving.valid & sram[head_ptr].valid "head buffer and queue disagree";
    assert leaving.cls = sram[head_ptr].cls & leaving.mark = sram[head_ptr].mark
      "head buffer does not hold the oldest entry";
  endif;

  -- queue order of the marked flit
  if inject & marked = LIVE then
    if leaving.mark then
      assert mark_ahead = 0 "queue order broken";
      assert leaving.cls = mark_cls "class changed in the queue";
      marked := UNUSED;
      undefine mark_cls;
      undefine mark_ahead;
    elsif !isundefined(mark_ahead) then
      cover "the marked flit waits behind an older one" true;
      assert mark_ahead > 0 "queue order broken";
      mark_ahead := mark_ahead - 1;
    endif;
  endif;

  -- count registers: entering class at the grant, leaving class at the report
  for k : Class do
    n := count[k];
    if into > 0 & k = c then
      n := n + 1;
    endif;
    if deq.valid then
      if deq.cls = k then
        if n = 0 then
          error "dequeue report for a class with no count";
        endif;
        n := n - 1;
      endif;
    endif;
    if n > QSIZE + 2 then
      error "count beyond the queue size plus two";
    endif;
    count[k] := n;
  endfor;

  cover "the total count reaches the queue size plus two"
    Total() = QSIZE + 2;

  -- dequeue report, registered
  deq := leaving;

  -- head buffer: P_SYN is corrected into it while the head leaves
  if inject then
    Blank(sram[head_ptr]);
    head_ptr := (head_ptr + 1) % QSIZE;
    for i : 0..HEADS-2 do
      head[i] := head[i + 1];
    endfor;
    Blank(head[HEADS - 1]);
    heads := heads - 1;
  endif;
  if p_syn.valid then
    if heads = HEADS then
      error "head buffer overflow";
    endif;
    head[heads] := p_syn;
    heads := heads + 1;
  endif;
  p_syn := sram_out;

  -- read ahead while the head buffer has room for what is in flight
  read := false;
  if unread > 0 then
    read := heads + (p_syn.valid ? 1 : 0) < HEADS;
  endif;
  if read then
    sram_out := sram[read_ptr];
  else
    Blank(sram_out);
  endif;

  -- SRAM write from P_WR
  if p_wr.valid then
    if sram[write_ptr].valid then
      error "write onto a live entry";
    endif;
    if p_wr.mark then
      mark_ahead := Stored();
    endif;
    sram[write_ptr] := p_wr;
    write_ptr := (write_ptr + 1) % QSIZE;
  endif;

  -- transfer path: grant, T_EJ, S_OUT, P_WR
  p_wr := s_out;
  s_out := t_ej;
  t_ej := grant_in;
  if into > 0 then
    grant_in.valid := true;
    grant_in.cls := c;
    grant_in.mark := mark;
    if mark then
      marked := LIVE;
      mark_cls := c;
    endif;
  else
    Blank(grant_in);
  endif;

  -- D's port: grant register and pass path
  gnt_eject := into = 2 | away;
  gnt_swap := into = 2;
  p_dec := p_in;
  p_in := arrive;
end;
endruleset;

invariant "occupancy within the queue"
  Stored() <= QSIZE;

invariant "counts never below the physical occupancy"
  forall k : Class do count[k] >= Physical(k) end;

invariant "counts at most two above the physical occupancy"
  forall k : Class do count[k] <= Physical(k) + 2 end;

invariant "each marked flit in exactly one place"
  MarkCount() = (marked = LIVE ? 1 : 0);
