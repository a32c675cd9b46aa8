-- Buffer ownership and order

const
  NCOL: 2;
  NROW: 1;
  QDEPTH: 2;
  GDEPTH: 2;
  GTOTAL: 2;
  RMAX: 6;
  IDLEMAX: 1;
  NPOS: 4;
  NID: 4;
  CREDIT0: QDEPTH + 2 * NCOL;

type
  Chan: scalarset(2);
  Buf: 0..1;
  Count: 0..NCOL;
  Row: 0..NROW;
  Pos: 0..NPOS - 1;
  Id: 0..NID - 1;
  Credit: 0..CREDIT0;
  QCount: 0..QDEPTH;
  GIndex: 0..GDEPTH - 1;
  GCount: 0..GDEPTH;
  Remaining: 0..RMAX;

  -- Parity values: a codeword id, BAD for mixed columns, PARTIAL while encoding
  Parity: 0..NID + 1;

  Kind: enum { K_HDR, K_DATA, K_IDLE, K_END };

  Block: record
    kind: Kind;
    val: Pos;
    prev: Pos;
    first: boolean;
    last: boolean;
  end;

  Column: record
    kind: Kind;
    val: Pos;
    prev: Pos;
    first: boolean;
    id: Id;
  end;

  Fill: enum { F_EMPTY, F_FILLING, F_FULL, F_ENCODING, F_ENCODED };
  Send: enum { S_IDLE, S_INFO, S_PARITY };

  Buffer: record
    fill: Fill;
    send: Send;
    read: Count;
    columns: Count;
    last: boolean;
    id: Id;
    column: array [0..NCOL - 1] of Column;
  end;

  Grant: record
    remaining: Remaining;
    started: boolean;
    ended: boolean;
    stopped: boolean;
    done: boolean;
    flushed: boolean;
    taken: boolean;
    any: boolean;
    endpos: Pos;
  end;

  Phase: enum { P_IDLE, P_WAIT, P_INFO, P_PARITY };

  Framer: record
    phase: Phase;
    discard: 0..GDEPTH;
    grant: GIndex;
    buf: Buf;
    columns: Count;
    last: boolean;
    id: Id;
    row: Row;
  end;

  Receiver: record
    inenv: boolean;
    next: Pos;
  end;

var
  -- grant scheduler
  grants: array [Chan] of array [GIndex] of Grant;
  gcount: array [Chan] of GCount;

  -- splitter
  envActive: boolean;
  envChan: Chan;
  envGrant: GIndex;
  envLeft: Remaining;
  envLast: boolean;
  credit: array [Chan] of Credit;

  -- envelope queues
  queue: array [Chan] of array [0..QDEPTH - 1] of Block;
  qcount: array [Chan] of QCount;

  -- packers
  packOpen: array [Chan] of boolean;
  packCount: array [Chan] of Count;
  packDeleted: array [Chan] of 0..IDLEMAX;
  fillPtr: array [Chan] of Buf;
  nextId: array [Chan] of Id;

  -- buffers and slots
  buffers: array [Chan] of array [Buf] of Buffer;
  slot: array [Chan] of array [Buf] of array [0..NROW - 1] of Parity;

  -- encoder
  encBusy: boolean;
  encChan: Chan;
  encBuf: Buf;
  encCol: Count;
  encBad: boolean;
  encPtr: array [Chan] of Buf;

  -- framers and lane receivers
  framer: array [Chan] of Framer;
  rx: array [Chan] of Receiver;

-- Queue helpers

procedure push(c: Chan; b: Block);
begin
  assert qcount[c] < QDEPTH "envelope queue overflow";
  queue[c][qcount[c]] := b;
  qcount[c] := qcount[c] + 1;
end;

procedure pop(c: Chan);
begin
  for i := 0 to QDEPTH - 2 do
    if i + 1 < qcount[c] then
      queue[c][i] := queue[c][i + 1];
    end;
  end;
  qcount[c] := qcount[c] - 1;
  undefine queue[c][qcount[c]];
end;

-- Free the entries of grants that are over: burst ended, intake complete,
-- last codeword sent or discarded
procedure retire(c: Chan);
begin
  while gcount[c] > 0
        & grants[c][0].ended
        & grants[c][0].done
        & grants[c][0].flushed do
    for k := 0 to GDEPTH - 2 do
      grants[c][k] := grants[c][k + 1];
    end;
    undefine grants[c][GDEPTH - 1];
    gcount[c] := gcount[c] - 1;
    if !isundefined(framer[c].grant) then
      framer[c].grant := framer[c].grant - 1;
    end;
    if envActive then
      if envChan = c then
        envGrant := envGrant - 1;
      end;
    end;
  end;
end;

-- Oldest grant of the channel whose data is not complete, or GDEPTH
function intakeGrant(c: Chan): 0..GDEPTH;
begin
  for k := 0 to GDEPTH - 1 do
    if k < gcount[c] then
      if !grants[c][k].done then
        return k;
      end;
    end;
  end;
  return GDEPTH;
end;

-- Oldest grant whose burst has not started, or GDEPTH
function startGrant(c: Chan): 0..GDEPTH;
begin
  for k := 0 to GDEPTH - 1 do
    if k < gcount[c] then
      if !grants[c][k].started then
        return k;
      end;
    end;
  end;
  return GDEPTH;
end;

-- Stream positions are kept relative to the next block the MAC gives, so
-- every stored position moves back by one when a non-idle block is taken.
procedure shiftPositions();
begin
  for c: Chan do
    for k := 0 to QDEPTH - 1 do
      if !isundefined(queue[c][k].val) then
        queue[c][k].val := (queue[c][k].val + NPOS - 1) % NPOS;
      end;
      if !isundefined(queue[c][k].prev) then
        queue[c][k].prev := (queue[c][k].prev + NPOS - 1) % NPOS;
      end;
    end;
    for i: Buf do
      for k := 0 to NCOL - 1 do
        alias col: buffers[c][i].column[k] do
          if !isundefined(col.val) then
            col.val := (col.val + NPOS - 1) % NPOS;
          end;
          if !isundefined(col.prev) then
            col.prev := (col.prev + NPOS - 1) % NPOS;
          end;
        end;
      end;
    end;
    for g: GIndex do
      if !isundefined(grants[c][g].endpos) then
        grants[c][g].endpos := (grants[c][g].endpos + NPOS - 1) % NPOS;
      end;
    end;
    if !isundefined(rx[c].next) then
      rx[c].next := (rx[c].next + NPOS - 1) % NPOS;
    end;
  end;
end;

-- Codeword ids are kept relative to the framer's next codeword in order, so
-- every stored id of the channel moves back by one when the framer takes one.
procedure shiftIds(c: Chan);
begin
  nextId[c] := (nextId[c] + NID - 1) % NID;
  for i: Buf do
    alias b: buffers[c][i] do
      if !isundefined(b.id) then
        b.id := (b.id + NID - 1) % NID;
      end;
      for k := 0 to NCOL - 1 do
        if !isundefined(b.column[k].id) then
          b.column[k].id := (b.column[k].id + NID - 1) % NID;
        end;
      end;
    end;
    for r := 0 to NROW - 1 do
      if !isundefined(slot[c][i][r]) then
        if slot[c][i][r] < NID then
          slot[c][i][r] := (slot[c][i][r] + NID - 1) % NID;
        end;
      end;
    end;
  end;
  if !isundefined(framer[c].id) then
    framer[c].id := (framer[c].id + NID - 1) % NID;
  end;
end;

-- Credit rules

procedure creditTake(c: Chan; n: 0..CREDIT0);
begin
  assert credit[c] >= n "credit below zero";
  credit[c] := credit[c] - n;
end;

procedure creditReturn(c: Chan; n: 0..CREDIT0);
begin
  assert credit[c] + n <= CREDIT0 "credit above the storage";
  credit[c] := credit[c] + n;
end;

-- Packer closes its codeword
procedure closeCodeword(c: Chan; last: boolean);
begin
  alias b: buffers[c][fillPtr[c]] do
    assert b.fill = F_FILLING "close without a claimed buffer";
    b.fill := F_FULL;
    b.columns := packCount[c];
    b.last := last;
  end;

  -- A short codeword still holds a whole buffer until the framer takes it
  creditTake(c, NCOL - packCount[c]);

  packOpen[c] := false;
  packCount[c] := 0;
  packDeleted[c] := 0;
  fillPtr[c] := 1 - fillPtr[c];
end;

procedure claimBuffer(c: Chan);
begin
  alias b: buffers[c][fillPtr[c]] do
    assert b.fill = F_EMPTY "claim of a buffer in use";
    b.fill := F_FILLING;
    b.id := nextId[c];
  end;
  nextId[c] := (nextId[c] + 1) % NID;
  packOpen[c] := true;
  packCount[c] := 0;
end;

-- End a burst, and stop its grant's intake if the burst was cut
procedure stopGrant(c: Chan; g: GIndex; flushed: boolean);
begin
  grants[c][g].ended := true;
  grants[c][g].flushed := flushed;
  if !grants[c][g].done then
    grants[c][g].stopped := true;
    if envActive & envChan = c & envGrant = g then
      envActive := false;
      undefine envChan;
      undefine envGrant;
      undefine envLeft;
      undefine envLast;
    end;
  end;
end;

-- Buffers are kept relative to the framer, whose next codeword in order is
-- always in buffer 0. After a take the two buffers and slots swap places.
procedure rotateBuffers(c: Chan);
var b: Buffer;
    p: array [0..NROW - 1] of Parity;
begin
  b := buffers[c][0];
  buffers[c][0] := buffers[c][1];
  buffers[c][1] := b;
  p := slot[c][0];
  slot[c][0] := slot[c][1];
  slot[c][1] := p;
  fillPtr[c] := 1 - fillPtr[c];
  encPtr[c] := 1 - encPtr[c];
  if !isundefined(framer[c].buf) then
    framer[c].buf := 1 - framer[c].buf;
  end;
  if encBusy then
    if encChan = c then
      encBuf := 1 - encBuf;
    end;
  end;
end;

-- Framer takes the next codeword in order, to send or to discard
procedure takeCodeword(c: Chan);
begin
  alias b: buffers[c][0] do
    assert b.fill = F_ENCODED "take of a codeword that is not encoded";
    assert b.send = S_IDLE "take while the send side is busy";
    assert b.id = 0 "codeword out of cut order";
    b.fill := F_EMPTY;
  end;
  creditReturn(c, NCOL);
  shiftIds(c);
end;

-- Lane receiver rebuilds stream positions from the headers
procedure receive(c: Chan; col: Column);
begin
  switch col.kind
  case K_HDR:
    if rx[c].inenv then
      assert !col.first "first header of a grant after another header";
      assert col.prev = rx[c].next "envelope lost or cut short";
    else
      assert col.first "burst starts without its first header";
    end;
    rx[c].inenv := true;
    rx[c].next := col.val;
  case K_DATA:
    assert rx[c].inenv "data ahead of any header";
    assert col.val = rx[c].next "stream position does not follow the header";
    rx[c].next := (rx[c].next + 1) % NPOS;
  case K_IDLE:
    assert rx[c].inenv "idle ahead of any header";
  else
    error "end marker written into a buffer";
  end;
end;

procedure endBurst(c: Chan);
begin
  framer[c].phase := P_IDLE;
  undefine framer[c].grant;
  undefine framer[c].buf;
  undefine framer[c].columns;
  undefine framer[c].last;
  undefine framer[c].id;
  undefine framer[c].row;
  undefine rx[c];
end;

startstate "reset"
  for c: Chan do
    undefine grants[c];
    gcount[c] := 0;
    credit[c] := CREDIT0;
    undefine queue[c];
    qcount[c] := 0;
    packOpen[c] := false;
    packCount[c] := 0;
    packDeleted[c] := 0;
    fillPtr[c] := 0;
    nextId[c] := 0;
    for i: Buf do
      buffers[c][i].fill := F_EMPTY;
      buffers[c][i].send := S_IDLE;
      undefine buffers[c][i].read;
      undefine buffers[c][i].columns;
      undefine buffers[c][i].last;
      undefine buffers[c][i].id;
      undefine buffers[c][i].column;
      undefine slot[c][i];
    end;
    encPtr[c] := 0;
    framer[c].phase := P_IDLE;
    framer[c].discard := 0;
    undefine framer[c].grant;
    undefine framer[c].buf;
    undefine framer[c].columns;
    undefine framer[c].last;
    undefine framer[c].id;
    undefine framer[c].row;
    undefine rx[c];
  end;
  envActive := false;
  undefine envChan;
  undefine envGrant;
  undefine envLeft;
  undefine envLast;
  encBusy := false;
  undefine encChan;
  undefine encBuf;
  undefine encCol;
  undefine encBad;
end;

-- Grants held by both channels together
function grantsHeld(): 0..2 * GDEPTH;
var n: 0..2 * GDEPTH;
begin
  n := 0;
  for c: Chan do
    n := n + gcount[c];
  end;
  return n;
end;

-- Grant scheduler: accept a grant of capacity 3 or RMAX blocks

ruleset c: Chan; large: boolean do
  rule "accept grant"
    gcount[c] < GDEPTH & grantsHeld() < GTOTAL
  ==>
  var g: GIndex;
  begin
    g := gcount[c];
    if large then
      grants[c][g].remaining := RMAX;
    else
      grants[c][g].remaining := 3;
    end;
    grants[c][g].started := false;
    grants[c][g].ended := false;
    grants[c][g].stopped := false;
    grants[c][g].done := false;
    grants[c][g].flushed := false;
    grants[c][g].taken := false;
    grants[c][g].any := false;
    undefine grants[c][g].endpos;
    gcount[c] := gcount[c] + 1;
  end;
end;

-- Grant scheduler: now reaches the start of the oldest unstarted grant

ruleset c: Chan do
  rule "burst start"
    framer[c].phase = P_IDLE & startGrant(c) < GDEPTH
  ==>
  begin
    framer[c].grant := startGrant(c);
    grants[c][framer[c].grant].started := true;
    framer[c].phase := P_WAIT;
    rx[c].inenv := false;
    undefine rx[c].next;
  end;
end;

-- Splitter: open an envelope on either eligible channel (due time abstracted)

ruleset c: Chan do
  rule "open envelope"
    !envActive
    & intakeGrant(c) < GDEPTH
    & !grants[c][intakeGrant(c)].stopped
    & grants[c][intakeGrant(c)].remaining >= 3
    & credit[c] >= 3
    & qcount[c] < QDEPTH
  ==>
  var g: GIndex;
      n: Remaining;
      h: Block;
  begin
    g := intakeGrant(c);

    -- Size the envelope to the remaining capacity and the credit
    if grants[c][g].remaining < credit[c] then
      n := grants[c][g].remaining - 1;
    else
      n := credit[c] - 1;
    end;
    n := n - n % 2;

    h.kind := K_HDR;
    h.val := 0;
    h.first := !grants[c][g].taken;
    if grants[c][g].taken then
      h.prev := grants[c][g].endpos;
    else
      undefine h.prev;
    end;
    h.last := false;
    push(c, h);
    creditTake(c, 1);

    grants[c][g].taken := true;
    grants[c][g].remaining := grants[c][g].remaining - n - 1;
    envActive := true;
    envChan := c;
    envGrant := g;
    envLeft := n;
    envLast := grants[c][g].remaining < 3;
  end;
end;

-- Splitter: one MAC transfer of two blocks, the second idle or not

ruleset idle: boolean do
  rule "mac transfer"
    envActive & qcount[envChan] + 2 <= QDEPTH
  ==>
  var c: Chan;
      g: GIndex;
      blk: Block;
  begin
    c := envChan;
    g := envGrant;
    for k := 0 to 1 do
      if k = 1 & idle then
        blk.kind := K_IDLE;
        undefine blk.val;
      else
        blk.kind := K_DATA;
        blk.val := 0;
      end;
      undefine blk.prev;
      undefine blk.first;
      blk.last := k = 1 & envLeft = 2 & envLast;
      push(c, blk);
      if blk.kind = K_DATA then
        shiftPositions();
        grants[c][g].any := true;
        grants[c][g].endpos := 0;
      end;
    end;
    creditTake(c, 2);

    envLeft := envLeft - 2;
    if envLeft = 0 then
      if envLast then
        grants[c][g].done := true;
        undefine grants[c][g].remaining;
        undefine grants[c][g].taken;
      end;
      envActive := false;
      undefine envChan;
      undefine envGrant;
      undefine envLeft;
      undefine envLast;
      retire(c);
    end;
  end;
end;

-- Splitter: end marker after a cut burst whose intake was not complete

ruleset c: Chan do
  rule "end marker"
    intakeGrant(c) < GDEPTH
    & grants[c][intakeGrant(c)].stopped
    & qcount[c] < QDEPTH
  ==>
  var blk: Block;
  begin
    blk.kind := K_END;
    undefine blk.val;
    undefine blk.prev;
    undefine blk.first;
    blk.last := true;
    push(c, blk);
    alias g: grants[c][intakeGrant(c)] do
      g.done := true;
      undefine g.remaining;
      undefine g.taken;
    end;
    retire(c);
  end;
end;

-- Idle deletion and packer

ruleset c: Chan do
  rule "delete idle"
    qcount[c] > 0
    & queue[c][0].kind = K_IDLE
    & !queue[c][0].last
    & packDeleted[c] < IDLEMAX
  ==>
  begin
    pop(c);
    packDeleted[c] := packDeleted[c] + 1;
    creditReturn(c, 1);
  end;

  rule "pack block"
    qcount[c] > 0
    & queue[c][0].kind != K_END
    & !(queue[c][0].kind = K_IDLE & !queue[c][0].last & packDeleted[c] < IDLEMAX)
    & (packOpen[c] | buffers[c][fillPtr[c]].fill = F_EMPTY)
    & (buffers[c][fillPtr[c]].send != S_INFO
       | packCount[c] < buffers[c][fillPtr[c]].read)
  ==>
  var blk: Block;
  begin
    blk := queue[c][0];
    if !packOpen[c] then
      claimBuffer(c);
    end;

    alias b: buffers[c][fillPtr[c]] do
      alias col: b.column[packCount[c]] do
        assert isundefined(col.kind) "column written while still needed";
        col.kind := blk.kind;
        if isundefined(blk.val) then
          undefine col.val;
        else
          col.val := blk.val;
        end;
        if isundefined(blk.prev) then
          undefine col.prev;
        else
          col.prev := blk.prev;
        end;
        if isundefined(blk.first) then
          undefine col.first;
        else
          col.first := blk.first;
        end;
        col.id := b.id;
      end;
    end;
    packCount[c] := packCount[c] + 1;
    pop(c);

    if packCount[c] = NCOL | blk.last then
      closeCodeword(c, blk.last);
    end;
  end;

  -- An end marker with no open codeword closes an empty one (m = 0)
  rule "pack end marker"
    qcount[c] > 0
    & queue[c][0].kind = K_END
    & (packOpen[c] | buffers[c][fillPtr[c]].fill = F_EMPTY)
  ==>
  begin
    if !packOpen[c] then
      claimBuffer(c);
    end;
    pop(c);
    closeCodeword(c, true);
  end;
end;

-- Encoder: earliest deadline abstracted to either candidate

ruleset c: Chan do
  rule "encoder start"
    !encBusy
    & buffers[c][encPtr[c]].fill = F_FULL
    & buffers[c][encPtr[c]].send = S_IDLE
  ==>
  begin
    for r := 0 to NROW - 1 do
      assert isundefined(slot[c][encPtr[c]][r]) "slot reused before its parity was read";
      slot[c][encPtr[c]][r] := NID + 1;
    end;
    buffers[c][encPtr[c]].fill := F_ENCODING;
    encBusy := true;
    encChan := c;
    encBuf := encPtr[c];
    encCol := 0;
    encBad := false;
  end;
end;

rule "encoder column"
  encBusy & encCol < buffers[encChan][encBuf].columns
==>
begin
  alias b: buffers[encChan][encBuf] do
    assert b.fill = F_ENCODING "encoder lost its buffer";
    assert !isundefined(b.column[encCol].kind) "encoder reads a freed column";
    if b.column[encCol].id != b.id then
      encBad := true;
    end;
  end;
  encCol := encCol + 1;
end;

rule "encoder done"
  encBusy & encCol = buffers[encChan][encBuf].columns
==>
begin
  for r := 0 to NROW - 1 do
    if encBad then
      slot[encChan][encBuf][r] := NID;
    else
      slot[encChan][encBuf][r] := buffers[encChan][encBuf].id;
    end;
  end;
  buffers[encChan][encBuf].fill := F_ENCODED;
  encPtr[encChan] := 1 - encPtr[encChan];
  encBusy := false;
  undefine encChan;
  undefine encBuf;
  undefine encCol;
  undefine encBad;
end;

-- Framer

ruleset c: Chan do
  rule "framer take"
    framer[c].phase = P_WAIT
    & framer[c].discard = 0
    & buffers[c][0].fill = F_ENCODED
  ==>
  begin
    framer[c].buf := 0;
    framer[c].columns := buffers[c][0].columns;
    framer[c].last := buffers[c][0].last;
    framer[c].id := buffers[c][0].id;
    takeCodeword(c);

    alias b: buffers[c][0] do
      undefine b.columns;
      undefine b.last;
      undefine b.id;
      b.read := 0;
      if framer[c].columns = 0 then
        b.send := S_PARITY;
        framer[c].phase := P_PARITY;
        framer[c].row := 0;
      else
        b.send := S_INFO;
        framer[c].phase := P_INFO;
      end;
    end;
    rotateBuffers(c);
  end;

  rule "framer column"
    framer[c].phase = P_INFO
  ==>
  begin
    alias b: buffers[c][framer[c].buf] do
      assert b.send = S_INFO "framer reads a buffer it does not hold";
      alias col: b.column[b.read] do
        assert !isundefined(col.kind) "framer reads a freed column";
        assert col.id = framer[c].id "information column of another codeword";
        receive(c, col);
        undefine col;
      end;
      b.read := b.read + 1;
      if b.read = framer[c].columns then
        b.send := S_PARITY;
        undefine b.read;
        framer[c].phase := P_PARITY;
        framer[c].row := 0;
      end;
    end;
  end;

  rule "framer parity row"
    framer[c].phase = P_PARITY
  ==>
  begin
    alias p: slot[c][framer[c].buf][framer[c].row] do
      assert !isundefined(p) "parity row read from a free slot";
      assert p = framer[c].id "parity of another codeword";
      undefine p;
    end;
    framer[c].row := framer[c].row + 1;
    if framer[c].row = NROW then
      buffers[c][framer[c].buf].send := S_IDLE;
      undefine buffers[c][framer[c].buf].read;
      if framer[c].last then
        alias g: grants[c][framer[c].grant] do
          if g.any then
            assert rx[c].inenv & rx[c].next = g.endpos "burst ends short of its data";
          end;
        end;
        stopGrant(c, framer[c].grant, true);
        endBurst(c);
        retire(c);
      else
        framer[c].phase := P_WAIT;
        undefine framer[c].buf;
        undefine framer[c].columns;
        undefine framer[c].last;
        undefine framer[c].id;
        undefine framer[c].row;
      end;
    end;
  end;

  -- Take a codeword of a cut burst and free it unread
  rule "framer discard"
    framer[c].discard > 0
    & buffers[c][0].fill = F_ENCODED
  ==>
  var last: boolean;
      found: boolean;
  begin
    last := buffers[c][0].last;
    takeCodeword(c);
    alias b: buffers[c][0] do
      undefine b.columns;
      undefine b.last;
      undefine b.id;
      undefine b.column;
    end;
    undefine slot[c][0];
    rotateBuffers(c);
    if last then
      framer[c].discard := framer[c].discard - 1;
      found := false;
      for k := 0 to GDEPTH - 1 do
        if k < gcount[c] then
          alias g: grants[c][k] do
            if g.ended & !g.flushed & !found then
              g.flushed := true;
              found := true;
            end;
          end;
        end;
      end;
      retire(c);
    end;
  end;

  -- Late: the next codeword has no parity when the framer needs it
  rule "late"
    framer[c].phase = P_WAIT
    & !(framer[c].discard = 0 & buffers[c][0].fill = F_ENCODED)
  ==>
  begin
    framer[c].discard := framer[c].discard + 1;
    stopGrant(c, framer[c].grant, false);
    endBurst(c);
    retire(c);
  end;

  -- pma reset seen in the core: the burst is dropped
  rule "pma reset abort"
    framer[c].phase != P_IDLE
  ==>
  begin
    if framer[c].phase = P_INFO | framer[c].phase = P_PARITY then
      alias b: buffers[c][framer[c].buf] do
        if framer[c].phase = P_INFO then
          for k := 0 to NCOL - 1 do
            if k >= b.read & k < framer[c].columns then
              undefine b.column[k];
            end;
          end;
        end;
        b.send := S_IDLE;
        undefine b.read;
      end;
      undefine slot[c][framer[c].buf];
      if !framer[c].last then
        framer[c].discard := framer[c].discard + 1;
      end;
      stopGrant(c, framer[c].grant, framer[c].last);
    else
      framer[c].discard := framer[c].discard + 1;
      stopGrant(c, framer[c].grant, false);
    end;
    endBurst(c);
    retire(c);
  end;
end;

-- Properties

function quiescent(): boolean;
begin
  if envActive | encBusy then
    return false;
  end;
  for c: Chan do
    if gcount[c] > 0 | qcount[c] > 0 | packOpen[c] then
      return false;
    end;
    if framer[c].phase != P_IDLE | framer[c].discard > 0 then
      return false;
    end;
    for i: Buf do
      if buffers[c][i].fill != F_EMPTY | buffers[c][i].send != S_IDLE then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Some unit other than the time base and the MAC can move
function internalEnabled(): boolean;
var g: 0..GDEPTH;
begin
  if encBusy then
    return true;
  end;
  if envActive then
    if qcount[envChan] + 2 <= QDEPTH then
      return true;
    end;
  end;
  for c: Chan do
    g := intakeGrant(c);
    if g < GDEPTH & qcount[c] < QDEPTH then
      if grants[c][g].stopped then
        return true;
      end;
      if !envActive & grants[c][g].remaining >= 3 & credit[c] >= 3 then
        return true;
      end;
    end;
    if qcount[c] > 0 then
      if queue[c][0].kind = K_IDLE & !queue[c][0].last & packDeleted[c] < IDLEMAX then
        return true;
      end;
      if packOpen[c] | buffers[c][fillPtr[c]].fill = F_EMPTY then
        if queue[c][0].kind = K_END then
          return true;
        end;
        if buffers[c][fillPtr[c]].send != S_INFO
           | packCount[c] < buffers[c][fillPtr[c]].read then
          return true;
        end;
      end;
    end;
    if buffers[c][encPtr[c]].fill = F_FULL & buffers[c][encPtr[c]].send = S_IDLE then
      return true;
    end;
    if framer[c].phase = P_INFO | framer[c].phase = P_PARITY then
      return true;
    end;
    if buffers[c][0].fill = F_ENCODED then
      if framer[c].discard > 0 | framer[c].phase = P_WAIT then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A framer that is not in a burst has a burst start to wait for
function waitingForStart(): boolean;
begin
  for c: Chan do
    if framer[c].phase = P_IDLE & startGrant(c) < GDEPTH then
      return true;
    end;
  end;
  return false;
end;

invariant "no deadlock"
  quiescent() | internalEnabled() | waitingForStart();

-- Credit plus what the channel holds is the storage
function held(c: Chan): 0..CREDIT0 + QDEPTH;
var n: 0..CREDIT0 + QDEPTH;
begin
  n := 0;
  for k := 0 to QDEPTH - 1 do
    if k < qcount[c] then
      if queue[c][k].kind != K_END then
        n := n + 1;
      end;
    end;
  end;
  for i: Buf do
    if buffers[c][i].fill = F_FILLING then
      n := n + packCount[c];
    elsif buffers[c][i].fill != F_EMPTY then
      n := n + NCOL;
    end;
  end;
  return n;
end;

invariant "credit balance"
  forall c: Chan do credit[c] + held(c) = CREDIT0 end;

invariant "one encoder buffer"
  forall c: Chan do forall i: Buf do
    buffers[c][i].fill = F_ENCODING -> (encBusy & encChan = c & encBuf = i)
  end end;
