-- lines 0 and 1 of context 0 lie under leaf 0, line 2 of context 1 under
-- leaf 1, and both leaves map to the one shared set, reduced to one way
const
  NLINE: 3;
  NNODE: 2;
  NSTAGE: 2;
  NSLOT: 1;
  NWB: 2;
  NWQ: 3;
  MAXSAVE: 3;
  MAXREST: 2;

  -- save_window_busy: 0 from the counter increment to the ciphertext issue,
  -- 1 only once cse_save has seen sv_ctr_done, 2 from the accepted counter
  -- request, 3 while any line is staged
  BUSY_MODE: 0;
  -- a lookup that matches the writeback buffer waits for the write
  WB_MATCH_WAIT: 1;
  -- a save waits for an outstanding restore of its line
  SAVE_WAITS_RESTORE: 1;

type
  Line: 0..NLINE-1;
  Node: 0..NNODE-1;
  Entry: 0..NSTAGE-1;
  Age: 0..NSTAGE-1;
  Slot: 0..NSLOT-1;
  WbIndex: 0..NWB-1;
  WqIndex: 0..NWQ-1;
  WqCount: 0..NWQ;
  Ctr: 0..MAXSAVE;
  Counters: array[Line] of Ctr;

  Way: record
    valid: boolean;
    node: Node;
    ctr: Counters;
    dirty: boolean;
  end;

  WbState: enum { WB_WAIT, WB_HASH, WB_QUEUED };
  WbEntry: record
    valid: boolean;
    state: WbState;
    node: Node;
    ctr: Counters;
    parent: Ctr;
  end;

  MemoryNode: record
    ctr: Counters;
    parent: Ctr;
  end;

  EntryState: enum { S_STAGED, S_REQ, S_DONE, S_WINDOW, S_ISSUED };
  StageEntry: record
    valid: boolean;
    state: EntryState;
    line: Line;
    ctr: Ctr;
    age: Age;
    write_done: boolean;
  end;

  SlotState: enum { R_REQ, R_CTR, R_DATA };
  RestoreSlot: record
    valid: boolean;
    state: SlotState;
    line: Line;
    ctr: Ctr;
    data: Ctr;
  end;

  OpKind: enum { OP_NONE, OP_SAVE, OP_RESTORE };
  Step: enum { P_LOOKUP, P_EVICT, P_FILL, P_FILL_WAIT, P_VERIFY, P_ACCESS };
  ReadState: enum { FR_QUEUED, FR_ACCEPTED };

  WriteKind: enum { W_DATA, W_NODE };
  WriteItem: record
    kind: WriteKind;
    line: Line;
    entry: Entry;
    ctr: Ctr;
    node: Node;
    wb: WbIndex;
    node_ctr: Counters;
    parent: Ctr;
  end;

var
  saves_left: 0..MAXSAVE;
  restores_left: 0..MAXREST;
  way: Way;
  wb: array[WbIndex] of WbEntry;
  root: array[Node] of Ctr;
  memory_node: array[Node] of MemoryNode;
  memory_data: array[Line] of Ctr;
  used: array[Line] of array[Ctr] of boolean;
  stage: array[Entry] of StageEntry;
  slots: array[Slot] of RestoreSlot;
  write_queue: array[WqIndex] of WriteItem;
  write_count: WqCount;

  -- engine registers
  op: OpKind;
  op_entry: Entry;
  op_slot: Slot;
  op_line: Line;
  step: Step;
  fill_read: ReadState;
  fill_data: MemoryNode;

function node_of(l: Line): Node;
begin
  if l = 2 then return 1; else return 0; endif;
end;

function count_valid(): 0..NSTAGE;
var n: 0..NSTAGE;
begin
  n := 0;
  for e: Entry do
    if stage[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function older_before(e: Entry; s: EntryState): boolean;
begin
  -- an older entry that has not yet passed state s
  return exists f: Entry do
    stage[f].valid & stage[f].age < stage[e].age &
    (stage[f].state = S_STAGED | s != S_STAGED & stage[f].state = S_REQ |
     s = S_WINDOW & (stage[f].state = S_DONE | stage[f].state = S_WINDOW))
  endexists;
end;

function save_window_busy(): boolean;
begin
  return exists e: Entry do
    stage[e].valid &
    ((BUSY_MODE = 0 & (stage[e].state = S_DONE | stage[e].state = S_WINDOW)) |
     (BUSY_MODE = 1 & stage[e].state = S_WINDOW) |
     (BUSY_MODE = 2 & (stage[e].state = S_REQ | stage[e].state = S_DONE | stage[e].state = S_WINDOW)) |
     BUSY_MODE = 3)
  endexists;
end;

function wb_holds(n: Node): boolean;
begin
  return exists i: WbIndex do wb[i].valid & wb[i].node = n endexists;
end;

-- counter of a line as the engine would find it
function current_ctr(l: Line): Ctr;
begin
  if way.valid & way.node = node_of(l) then return way.ctr[l]; endif;
  for i: WbIndex do
    if wb[i].valid & wb[i].node = node_of(l) then return wb[i].ctr[l]; endif;
  endfor;
  if memory_node[node_of(l)].parent = root[node_of(l)] then
    return memory_node[node_of(l)].ctr[l];
  endif;
  return 0;
end;

function restore_outstanding(l: Line): boolean;
begin
  return exists s: Slot do slots[s].valid & slots[s].line = l endexists;
end;

procedure push_write(w: WriteItem);
begin
  write_queue[write_count] := w;
  write_count := write_count + 1;
end;

procedure engine_done();
begin
  op := OP_NONE;
  undefine op_entry;
  undefine op_slot;
  undefine op_line;
  undefine step;
  undefine fill_read;
  undefine fill_data;
end;

startstate
begin
  saves_left := MAXSAVE;
  restores_left := MAXREST;
  undefine way;
  way.valid := false;
  for i: WbIndex do
    undefine wb[i];
    wb[i].valid := false;
  endfor;
  for n: Node do
    root[n] := 0;
    memory_node[n].parent := 0;
    for l: Line do memory_node[n].ctr[l] := 0; endfor;
  endfor;
  for l: Line do
    memory_data[l] := 0;
    for c: Ctr do used[l][c] := false; endfor;
  endfor;
  for e: Entry do
    undefine stage[e];
    stage[e].valid := false;
  endfor;
  for s: Slot do
    undefine slots[s];
    slots[s].valid := false;
  endfor;
  undefine write_queue;
  write_count := 0;
  op := OP_NONE;
  undefine op_entry;
  undefine op_slot;
  undefine op_line;
  undefine step;
  undefine fill_read;
  undefine fill_data;
end;

-- L2 traffic
ruleset l: Line do
  rule "save accepted"
    saves_left > 0 & count_valid() < NSTAGE
  ==>
  var placed: boolean;
  begin
    saves_left := saves_left - 1;
    placed := false;
    for e: Entry do
      if !placed & !stage[e].valid then
        placed := true;
        stage[e].age := count_valid();
        stage[e].valid := true;
        stage[e].state := S_STAGED;
        stage[e].line := l;
        stage[e].write_done := false;
      endif;
    endfor;
  endrule;

  -- a staged line is served from staging and never reaches the engine
  ruleset s: Slot do
    rule "restore accepted"
      restores_left > 0 & !slots[s].valid
    ==>
    begin
      restores_left := restores_left - 1;
      if !exists e: Entry do stage[e].valid & stage[e].line = l endexists then
        slots[s].valid := true;
        slots[s].state := R_REQ;
        slots[s].line := l;
      endif;
    endrule;
  endruleset;
endruleset;

-- engine accepts one operation, restore port first
ruleset s: Slot do
  rule "engine takes restore"
    op = OP_NONE & slots[s].valid & slots[s].state = R_REQ
  ==>
  begin
    op := OP_RESTORE;
    op_slot := s;
    op_line := slots[s].line;
    step := P_LOOKUP;
  endrule;
endruleset;

ruleset e: Entry do
  rule "engine takes save"
    op = OP_NONE & stage[e].valid & stage[e].state = S_STAGED & !older_before(e, S_STAGED) &
    !exists s: Slot do slots[s].valid & slots[s].state = R_REQ endexists &
    (SAVE_WAITS_RESTORE = 0 | !restore_outstanding(stage[e].line))
  ==>
  begin
    op := OP_SAVE;
    op_entry := e;
    op_line := stage[e].line;
    step := P_LOOKUP;
    stage[e].state := S_REQ;
  endrule;
endruleset;

-- tag read and writeback buffer match
rule "engine lookup"
  op != OP_NONE & step = P_LOOKUP &
  !(WB_MATCH_WAIT = 1 & wb_holds(node_of(op_line)))
==>
begin
  if way.valid & way.node = node_of(op_line) then
    step := P_ACCESS;
  else
    step := P_EVICT;
  endif;
endrule;

-- victim moves to the writeback buffer at once
rule "engine evicts"
  op != OP_NONE & step = P_EVICT &
  (!way.valid | !way.dirty | exists i: WbIndex do !wb[i].valid endexists)
==>
var placed: boolean;
begin
  if way.valid & way.dirty then
    placed := false;
    for i: WbIndex do
      if !placed & !wb[i].valid then
        placed := true;
        wb[i].valid := true;
        wb[i].state := WB_WAIT;
        wb[i].node := way.node;
        wb[i].ctr := way.ctr;
      endif;
    endfor;
  endif;
  undefine way;
  way.valid := false;
  step := P_FILL;
endrule;

-- parent counter zero gives an all-zero node without a read
rule "engine starts fill"
  op != OP_NONE & step = P_FILL
==>
begin
  if root[node_of(op_line)] = 0 then
    way.valid := true;
    way.node := node_of(op_line);
    for l: Line do way.ctr[l] := 0; endfor;
    way.dirty := false;
    step := P_ACCESS;
  else
    step := P_FILL_WAIT;
    fill_read := FR_QUEUED;
  endif;
endrule;

rule "fb_rq accepts node read"
  op != OP_NONE & step = P_FILL_WAIT & fill_read = FR_QUEUED
==>
begin
  fill_data := memory_node[node_of(op_line)];
  fill_read := FR_ACCEPTED;
endrule;

rule "node read sees a later write"
  op != OP_NONE & step = P_FILL_WAIT & fill_read = FR_ACCEPTED &
  (fill_data.parent != memory_node[node_of(op_line)].parent |
   exists l: Line do fill_data.ctr[l] != memory_node[node_of(op_line)].ctr[l] endexists)
==>
begin
  fill_data := memory_node[node_of(op_line)];
endrule;

rule "fb_rd returns node"
  op != OP_NONE & step = P_FILL_WAIT & fill_read = FR_ACCEPTED
==>
begin
  undefine fill_read;
  step := P_VERIFY;
endrule;

-- node mask under the parent counter, hash on lane S, compare
rule "engine verifies and installs"
  op != OP_NONE & step = P_VERIFY
==>
begin
  if fill_data.parent != root[node_of(op_line)] then
    error "untampered node failed verification";
  endif;
  way.valid := true;
  way.node := node_of(op_line);
  way.ctr := fill_data.ctr;
  way.dirty := false;
  undefine fill_data;
  step := P_ACCESS;
endrule;

-- read, modify and write of one node word
rule "engine accesses counter"
  op != OP_NONE & step = P_ACCESS
==>
var l: Line;
begin
  l := op_line;
  if op = OP_SAVE then
    way.ctr[l] := way.ctr[l] + 1;
    way.dirty := true;
    if used[l][way.ctr[l]] then error "counter used for two saves"; endif;
    used[l][way.ctr[l]] := true;
    stage[op_entry].ctr := way.ctr[l];
    stage[op_entry].state := S_DONE;
  else
    slots[op_slot].ctr := way.ctr[l];
    slots[op_slot].state := R_CTR;
  endif;
  engine_done();
endrule;

-- writeback: parent increment, node mask and hash, then the write queue
ruleset i: WbIndex do
  rule "writeback starts"
    wb[i].valid & wb[i].state = WB_WAIT & !save_window_busy()
  ==>
  begin
    root[wb[i].node] := root[wb[i].node] + 1;
    wb[i].parent := root[wb[i].node];
    wb[i].state := WB_HASH;
  endrule;

  rule "writeback queues node"
    wb[i].valid & wb[i].state = WB_HASH & write_count < NWQ
  ==>
  var w: WriteItem;
  begin
    undefine w;
    w.kind := W_NODE;
    w.node := wb[i].node;
    w.wb := i;
    w.node_ctr := wb[i].ctr;
    w.parent := wb[i].parent;
    push_write(w);
    wb[i].state := WB_QUEUED;
  endrule;
endruleset;

-- cse_save
ruleset e: Entry do
  rule "save sees sv_ctr_done"
    stage[e].valid & stage[e].state = S_DONE
  ==>
  begin
    stage[e].state := S_WINDOW;
  endrule;

  -- last beat enters the in-order write queue
  rule "save issues ciphertext"
    stage[e].valid & stage[e].state = S_WINDOW & !older_before(e, S_WINDOW) & write_count < NWQ
  ==>
  var w: WriteItem;
  begin
    undefine w;
    w.kind := W_DATA;
    w.line := stage[e].line;
    w.entry := e;
    w.ctr := stage[e].ctr;
    push_write(w);
    stage[e].state := S_ISSUED;
  endrule;

  rule "staging entry released"
    stage[e].valid & stage[e].state = S_ISSUED & stage[e].write_done
  ==>
  begin
    for f: Entry do
      if stage[f].valid & stage[f].age > stage[e].age then stage[f].age := stage[f].age - 1; endif;
    endfor;
    undefine stage[e];
    stage[e].valid := false;
  endrule;
endruleset;

-- cse_restore: data read once the counter (and stored tag) is held
ruleset s: Slot do
  rule "fb_rq accepts data read"
    slots[s].valid & slots[s].state = R_CTR & slots[s].ctr != 0
  ==>
  begin
    slots[s].data := memory_data[slots[s].line];
    slots[s].state := R_DATA;
  endrule;

  rule "restore of counter zero returns"
    slots[s].valid & slots[s].state = R_CTR & slots[s].ctr = 0
  ==>
  begin
    undefine slots[s];
    slots[s].valid := false;
  endrule;

  rule "data read sees a later write"
    slots[s].valid & slots[s].state = R_DATA & slots[s].data != memory_data[slots[s].line]
  ==>
  begin
    slots[s].data := memory_data[slots[s].line];
  endrule;

  rule "fb_rd returns data"
    slots[s].valid & slots[s].state = R_DATA
  ==>
  begin
    if slots[s].data > slots[s].ctr then error "restore saw a line newer than its counter"; endif;
    if slots[s].data != slots[s].ctr then error "restore of a saved line poisoned"; endif;
    undefine slots[s];
    slots[s].valid := false;
  endrule;
endruleset;

-- frame-buffer partition
rule "fb_wr accepts a line"
  write_count > 0
==>
var w: WriteItem;
begin
  w := write_queue[0];
  if w.kind = W_DATA then
    memory_data[w.line] := w.ctr;
    stage[w.entry].write_done := true;
  else
    for l: Line do
      if node_of(l) = w.node & memory_data[l] < w.node_ctr[l] then
        error "node writeback passed a staged line";
      endif;
    endfor;
    memory_node[w.node].ctr := w.node_ctr;
    memory_node[w.node].parent := w.parent;
    undefine wb[w.wb];
    wb[w.wb].valid := false;
  endif;
  for i: WqIndex do
    if i + 1 < write_count then write_queue[i] := write_queue[i + 1]; endif;
  endfor;
  undefine write_queue[write_count - 1];
  write_count := write_count - 1;
endrule;

invariant "ciphertext never newer than its counter"
  forall l: Line do memory_data[l] <= current_ctr(l) endforall;

liveness "every request completes"
  op = OP_NONE &
  (forall e: Entry do !stage[e].valid endforall) &
  (forall s: Slot do !slots[s].valid endforall);
