-- lines 0 and 1 belong to context 0 and share one leaf node and one MAC
-- line, line 2 belongs to context 1 and has its own MAC line
const
  NLINE: 3;
  NSTAGE: 2;
  NSLOT: 2;
  NWQ: 3;
  MAXSAVE: 3;
  MAXREST: 2;
  MAXVER: 2;

  -- protocol switches, run.sh removes one rule at a time
  -- 0: staging search in the acceptance cycle, 1: later search, ordered
  -- there, 2: later search, ordered at acceptance
  RESTORE_ORDER: 0;
  -- a save waits for an outstanding restore of its line
  SAVE_WAITS_RESTORE: 1;
  -- the data read is issued once the stored tag is held
  TAG_BEFORE_DATA: 1;
  -- a tag entering the save bank invalidates the restore-bank copy
  TAG_INVALIDATES: 1;
  -- no MAC line fill while a write of it is queued
  FILL_AFTER_MAC_WRITE: 1;
  -- a save-bank writeback invalidates the restore-bank copy
  WRITEBACK_INVALIDATES: 1;
  -- save counter increments served in acceptance order
  SAVE_IN_ORDER: 1;

type
  Line: 0..NLINE-1;
  MacLine: 0..1;
  Ver: 0..MAXVER;
  Ctr: 0..MAXVER;
  Entry: 0..NSTAGE-1;
  Age: 0..NSTAGE-1;
  Slot: 0..NSLOT-1;
  WqIndex: 0..NWQ-1;
  WqCount: 0..NWQ;

  -- a ciphertext line or a tag, named by the save that made it
  Image: record
    ver: Ver;
    ctr: Ctr;
  end;

  EntryState: enum { E_STAGED, E_CTR_REQ, E_CTR, E_ISSUED };
  StageEntry: record
    valid: boolean;
    state: EntryState;
    line: Line;
    ver: Ver;
    ctr: Ctr;
    age: Age;
    superseded: boolean;
    write_done: boolean;
    tag_done: boolean;
    hits: 0..NSLOT;
  end;

  SlotState: enum { R_NEW, R_HIT, R_MISS };
  CtrState: enum { C_NONE, C_REQ, C_HAVE };
  TagState: enum { T_NONE, T_REQ, T_HAVE };
  DataState: enum { D_NONE, D_QUEUED, D_ACCEPTED };
  RestoreSlot: record
    valid: boolean;
    state: SlotState;
    line: Line;
    expect_low: Ver;
    expect_high: Ver;
    hit_entry: Entry;
    ctr_state: CtrState;
    ctr: Ctr;
    tag_state: TagState;
    tag: Image;
    data_state: DataState;
    data: Image;
  end;

  WriteKind: enum { W_DATA, W_MAC };
  WriteItem: record
    kind: WriteKind;
    line: Line;
    entry: Entry;
    data: Image;
    mac_line: MacLine;
    mask: array[Line] of boolean;
    tags: array[Line] of Image;
  end;

  TagMessage: record
    entry: Entry;
    line: Line;
    tag: Image;
  end;

  SaveBank: record
    valid: boolean;
    mac_line: MacLine;
    tag_valid: array[Line] of boolean;
    tags: array[Line] of Image;
  end;

  RestoreBank: record
    valid: boolean;
    mac_line: MacLine;
    tags: array[Line] of Image;
  end;

  FillState: enum { F_NONE, F_QUEUED, F_ACCEPTED };
  Fill: record
    state: FillState;
    stale: boolean;
    tags: array[Line] of Image;
  end;

var
  saves_left: 0..MAXSAVE;
  restores_left: 0..MAXREST;
  saved: array[Line] of Ver;
  stage: array[Entry] of StageEntry;
  slots: array[Slot] of RestoreSlot;
  counter: array[Line] of Ctr;
  used: array[Line] of array[Ctr] of Ver;
  write_queue: array[WqIndex] of WriteItem;
  write_count: WqCount;
  tag_fifo: array[Entry] of TagMessage;
  tag_count: 0..NSTAGE;
  save_bank: SaveBank;
  restore_bank: RestoreBank;
  fills: array[MacLine] of Fill;
  memory_data: array[Line] of Image;
  memory_tags: array[Line] of Image;

function mac_line_of(l: Line): MacLine;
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

function older_in_state(e: Entry; s: EntryState): boolean;
begin
  return exists f: Entry do
    stage[f].valid & stage[f].age < stage[e].age & stage[f].state = s
  endexists;
end;

function restore_outstanding(l: Line): boolean;
begin
  return exists s: Slot do
    slots[s].valid & slots[s].state = R_MISS & slots[s].line = l
  endexists;
end;

function mac_write_queued(m: MacLine): boolean;
begin
  return exists i: WqIndex do
    i < write_count & write_queue[i].kind = W_MAC & write_queue[i].mac_line = m
  endexists;
end;

procedure clear_image(var x: Image);
begin
  x.ver := 0;
  x.ctr := 0;
end;

procedure push_write(w: WriteItem);
begin
  write_queue[write_count] := w;
  write_count := write_count + 1;
end;

procedure free_slot(s: Slot);
begin
  undefine slots[s];
  slots[s].valid := false;
end;

-- staging search, youngest entry that is not superseded
procedure search_staging(s: Slot);
var hit: boolean;
begin
  hit := false;
  for e: Entry do
    if stage[e].valid & !stage[e].superseded & stage[e].line = slots[s].line then
      hit := true;
      slots[s].state := R_HIT;
      slots[s].hit_entry := e;
      stage[e].hits := stage[e].hits + 1;
    endif;
  endfor;
  if !hit then
    slots[s].state := R_MISS;
    slots[s].ctr_state := C_REQ;
    slots[s].tag_state := T_NONE;
    slots[s].data_state := D_NONE;
  endif;
end;

-- verify and return to L2
procedure finish_restore(s: Slot; err: boolean; v: Ver);
begin
  if slots[s].expect_high = 0 then
    if !err then error "line never saved returned without error"; endif;
  else
    if err then error "restore of a saved line poisoned"; endif;
    if v < slots[s].expect_low | v > slots[s].expect_high then
      error "restore returned data other than the last save ordered before it";
    endif;
  endif;
  free_slot(s);
end;

startstate
begin
  saves_left := MAXSAVE;
  restores_left := MAXREST;
  for l: Line do
    saved[l] := 0;
    counter[l] := 0;
    clear_image(memory_data[l]);
    clear_image(memory_tags[l]);
    for c: Ctr do used[l][c] := 0; endfor;
  endfor;
  for e: Entry do
    undefine stage[e];
    stage[e].valid := false;
    undefine tag_fifo[e];
  endfor;
  for s: Slot do
    undefine slots[s];
    slots[s].valid := false;
  endfor;
  undefine write_queue;
  write_count := 0;
  tag_count := 0;
  undefine save_bank;
  save_bank.valid := false;
  undefine restore_bank;
  restore_bank.valid := false;
  for m: MacLine do
    undefine fills[m];
    fills[m].state := F_NONE;
  endfor;
end;

-- L2 save, accepted with its beat 3
ruleset l: Line do
  rule "save accepted"
    saves_left > 0 & saved[l] < MAXVER & count_valid() < NSTAGE
  ==>
  var placed: boolean;
  begin
    saves_left := saves_left - 1;
    saved[l] := saved[l] + 1;
    for e: Entry do
      if stage[e].valid & stage[e].line = l then stage[e].superseded := true; endif;
    endfor;
    placed := false;
    for e: Entry do
      if !placed & !stage[e].valid then
        placed := true;
        stage[e].age := count_valid();
        stage[e].valid := true;
        stage[e].state := E_STAGED;
        stage[e].line := l;
        stage[e].ver := saved[l];
        stage[e].superseded := false;
        stage[e].write_done := false;
        stage[e].tag_done := false;
        stage[e].hits := 0;
      endif;
    endfor;
  endrule;
endruleset;

-- L2 restore request
ruleset l: Line; s: Slot do
  rule "restore accepted"
    restores_left > 0 & !slots[s].valid
  ==>
  begin
    restores_left := restores_left - 1;
    slots[s].valid := true;
    slots[s].line := l;
    slots[s].expect_low := saved[l];
    slots[s].expect_high := saved[l];
    slots[s].state := R_NEW;
    if RESTORE_ORDER = 0 then search_staging(s); endif;
  endrule;
endruleset;

-- saves accepted between acceptance and search are not ordered against it
ruleset s: Slot do
  rule "restore searches staging"
    slots[s].valid & slots[s].state = R_NEW
  ==>
  begin
    if RESTORE_ORDER = 1 then slots[s].expect_high := saved[slots[s].line]; endif;
    search_staging(s);
  endrule;
endruleset;

-- cse_save: counter requests in acceptance order
ruleset e: Entry do
  rule "save requests counter"
    stage[e].valid & stage[e].state = E_STAGED & !older_in_state(e, E_STAGED) &
    (SAVE_WAITS_RESTORE = 0 | !restore_outstanding(stage[e].line))
  ==>
  begin
    stage[e].state := E_CTR_REQ;
  endrule;

  rule "node cache increments counter"
    stage[e].valid & stage[e].state = E_CTR_REQ &
    (SAVE_IN_ORDER = 0 | !older_in_state(e, E_CTR_REQ))
  ==>
  var l: Line;
  begin
    l := stage[e].line;
    counter[l] := counter[l] + 1;
    stage[e].ctr := counter[l];
    stage[e].state := E_CTR;
  endrule;

  -- ciphertext to the write queue and tag to the MAC buffer, in order
  rule "save issues ciphertext"
    stage[e].valid & stage[e].state = E_CTR &
    !older_in_state(e, E_STAGED) & !older_in_state(e, E_CTR_REQ) & !older_in_state(e, E_CTR) &
    write_count < NWQ & tag_count < NSTAGE
  ==>
  var w: WriteItem; l: Line;
  begin
    l := stage[e].line;
    if used[l][stage[e].ctr] != 0 & used[l][stage[e].ctr] != stage[e].ver then
      error "counter used for two saves";
    endif;
    used[l][stage[e].ctr] := stage[e].ver;
    undefine w;
    w.kind := W_DATA;
    w.line := l;
    w.entry := e;
    w.data.ver := stage[e].ver;
    w.data.ctr := stage[e].ctr;
    push_write(w);
    tag_fifo[tag_count].entry := e;
    tag_fifo[tag_count].line := l;
    tag_fifo[tag_count].tag.ver := stage[e].ver;
    tag_fifo[tag_count].tag.ctr := stage[e].ctr;
    tag_count := tag_count + 1;
    stage[e].state := E_ISSUED;
  endrule;

  rule "staging entry released"
    stage[e].valid & stage[e].state = E_ISSUED & stage[e].write_done & stage[e].tag_done &
    stage[e].hits = 0
  ==>
  begin
    for f: Entry do
      if stage[f].valid & stage[f].age > stage[e].age then stage[f].age := stage[f].age - 1; endif;
    endfor;
    undefine stage[e];
    stage[e].valid := false;
  endrule;
endruleset;

-- frame-buffer partition: in-order writes, the head is accepted
rule "fb_wr accepts a line"
  write_count > 0
==>
var w: WriteItem;
begin
  w := write_queue[0];
  if w.kind = W_DATA then
    memory_data[w.line] := w.data;
    if !stage[w.entry].valid | stage[w.entry].write_done then
      error "write acceptance for no waiting save";
    endif;
    stage[w.entry].write_done := true;
  else
    for l: Line do
      if w.mask[l] then memory_tags[l] := w.tags[l]; endif;
    endfor;
  endif;
  for i: WqIndex do
    if i + 1 < write_count then write_queue[i] := write_queue[i + 1]; endif;
  endfor;
  undefine write_queue[write_count - 1];
  write_count := write_count - 1;
endrule;

-- MAC buffer: tag from a save enters the save bank
rule "tag enters save bank"
  tag_count > 0 &
  (!save_bank.valid | save_bank.mac_line = mac_line_of(tag_fifo[0].line))
==>
var t: TagMessage; m: MacLine;
begin
  t := tag_fifo[0];
  m := mac_line_of(t.line);
  if !save_bank.valid then
    save_bank.valid := true;
    save_bank.mac_line := m;
    for l: Line do
      save_bank.tag_valid[l] := false;
      undefine save_bank.tags[l];
    endfor;
  endif;
  save_bank.tag_valid[t.line] := true;
  save_bank.tags[t.line] := t.tag;
  if TAG_INVALIDATES = 1 then
    if restore_bank.valid & restore_bank.mac_line = m then
      undefine restore_bank;
      restore_bank.valid := false;
    endif;
    if fills[m].state != F_NONE then fills[m].stale := true; endif;
  endif;
  if !stage[t.entry].valid | stage[t.entry].tag_done then
    error "tag acceptance for no waiting save";
  endif;
  stage[t.entry].tag_done := true;
  for i: Entry do
    if i + 1 < tag_count then tag_fifo[i] := tag_fifo[i + 1]; endif;
  endfor;
  undefine tag_fifo[tag_count - 1];
  tag_count := tag_count - 1;
endrule;

-- written back when full, for room or on a drain, so at any time here
rule "save bank writes back"
  save_bank.valid & write_count < NWQ
==>
var w: WriteItem;
begin
  undefine w;
  w.kind := W_MAC;
  w.mac_line := save_bank.mac_line;
  for l: Line do
    w.mask[l] := mac_line_of(l) = save_bank.mac_line & save_bank.tag_valid[l];
    if w.mask[l] then w.tags[l] := save_bank.tags[l]; endif;
  endfor;
  push_write(w);
  if WRITEBACK_INVALIDATES = 1 then
    if restore_bank.valid & restore_bank.mac_line = save_bank.mac_line then
      undefine restore_bank;
      restore_bank.valid := false;
    endif;
    if fills[save_bank.mac_line].state != F_NONE then fills[save_bank.mac_line].stale := true; endif;
  endif;
  undefine save_bank;
  save_bank.valid := false;
endrule;

-- cse_restore: counter, then stored tag, then data
ruleset s: Slot do
  rule "node cache reads counter"
    slots[s].valid & slots[s].state = R_MISS & slots[s].ctr_state = C_REQ
  ==>
  begin
    slots[s].ctr := counter[slots[s].line];
    slots[s].ctr_state := C_HAVE;
    if slots[s].ctr = 0 then
      finish_restore(s, true, 0);
    else
      slots[s].tag_state := T_REQ;
      if TAG_BEFORE_DATA = 0 then slots[s].data_state := D_QUEUED; endif;
    endif;
  endrule;

  rule "stored tag from save bank"
    slots[s].valid & slots[s].state = R_MISS & slots[s].tag_state = T_REQ &
    save_bank.valid & save_bank.mac_line = mac_line_of(slots[s].line) &
    save_bank.tag_valid[slots[s].line]
  ==>
  begin
    slots[s].tag := save_bank.tags[slots[s].line];
    slots[s].tag_state := T_HAVE;
    if TAG_BEFORE_DATA = 1 then slots[s].data_state := D_QUEUED; endif;
  endrule;

  rule "stored tag from restore bank"
    slots[s].valid & slots[s].state = R_MISS & slots[s].tag_state = T_REQ &
    !(save_bank.valid & save_bank.mac_line = mac_line_of(slots[s].line) &
      save_bank.tag_valid[slots[s].line]) &
    restore_bank.valid & restore_bank.mac_line = mac_line_of(slots[s].line)
  ==>
  begin
    slots[s].tag := restore_bank.tags[slots[s].line];
    slots[s].tag_state := T_HAVE;
    if TAG_BEFORE_DATA = 1 then slots[s].data_state := D_QUEUED; endif;
  endrule;

  rule "MAC line fill requested"
    slots[s].valid & slots[s].state = R_MISS & slots[s].tag_state = T_REQ &
    !(save_bank.valid & save_bank.mac_line = mac_line_of(slots[s].line) &
      save_bank.tag_valid[slots[s].line]) &
    !(restore_bank.valid & restore_bank.mac_line = mac_line_of(slots[s].line)) &
    fills[mac_line_of(slots[s].line)].state = F_NONE &
    (FILL_AFTER_MAC_WRITE = 0 | !mac_write_queued(mac_line_of(slots[s].line)))
  ==>
  begin
    fills[mac_line_of(slots[s].line)].state := F_QUEUED;
    fills[mac_line_of(slots[s].line)].stale := false;
  endrule;

  -- fb_rq_ready may stay low while writes are accepted
  rule "fb_rq accepts data read"
    slots[s].valid & slots[s].state = R_MISS & slots[s].data_state = D_QUEUED
  ==>
  begin
    slots[s].data := memory_data[slots[s].line];
    slots[s].data_state := D_ACCEPTED;
  endrule;

  -- read-after-write order only: a read in flight may also see a later write
  rule "data read sees a later write"
    slots[s].valid & slots[s].state = R_MISS & slots[s].data_state = D_ACCEPTED &
    (slots[s].data.ver != memory_data[slots[s].line].ver |
     slots[s].data.ctr != memory_data[slots[s].line].ctr)
  ==>
  begin
    slots[s].data := memory_data[slots[s].line];
  endrule;

  rule "fb_rd returns data"
    slots[s].valid & slots[s].state = R_MISS & slots[s].data_state = D_ACCEPTED
  ==>
  var d: Image; t: Image; ok: boolean;
  begin
    if slots[s].tag_state != T_HAVE then
      error "data returned while the stored tag is not held";
    endif;
    d := slots[s].data;
    t := slots[s].tag;
    if d.ctr > slots[s].ctr then
      error "restore saw a line newer than its counter";
    endif;
    ok := d.ctr = slots[s].ctr & t.ver = d.ver & t.ctr = d.ctr;
    finish_restore(s, !ok, d.ver);
  endrule;

  rule "staging hit returns"
    slots[s].valid & slots[s].state = R_HIT
  ==>
  begin
    stage[slots[s].hit_entry].hits := stage[slots[s].hit_entry].hits - 1;
    finish_restore(s, false, stage[slots[s].hit_entry].ver);
  endrule;
endruleset;

ruleset m: MacLine do
  rule "fb_rq accepts MAC line fill"
    fills[m].state = F_QUEUED
  ==>
  begin
    for l: Line do
      if mac_line_of(l) = m then fills[m].tags[l] := memory_tags[l]; endif;
    endfor;
    fills[m].state := F_ACCEPTED;
  endrule;

  rule "MAC line fill sees a later write"
    fills[m].state = F_ACCEPTED &
    exists l: Line do
      mac_line_of(l) = m &
      (fills[m].tags[l].ver != memory_tags[l].ver | fills[m].tags[l].ctr != memory_tags[l].ctr)
    endexists
  ==>
  begin
    for l: Line do
      if mac_line_of(l) = m then fills[m].tags[l] := memory_tags[l]; endif;
    endfor;
  endrule;

  -- a stale fill is dropped and the lookup retries
  rule "fb_rd returns MAC line"
    fills[m].state = F_ACCEPTED
  ==>
  begin
    if !fills[m].stale then
      undefine restore_bank;
      restore_bank.valid := true;
      restore_bank.mac_line := m;
      for l: Line do
        if mac_line_of(l) = m then restore_bank.tags[l] := fills[m].tags[l]; endif;
      endfor;
    endif;
    undefine fills[m];
    fills[m].state := F_NONE;
  endrule;
endruleset;

invariant "ciphertext never newer than its counter"
  forall l: Line do memory_data[l].ctr <= counter[l] endforall;

invariant "staged line versions in acceptance order"
  forall e: Entry do
    forall f: Entry do
      !(stage[e].valid & stage[f].valid & stage[e].line = stage[f].line &
        stage[e].age < stage[f].age & stage[e].ver >= stage[f].ver)
    endforall
  endforall;

liveness "every request completes"
  (forall e: Entry do !stage[e].valid endforall) &
  (forall s: Slot do !slots[s].valid endforall) &
  write_count = 0 & tag_count = 0;
