-- Ring pointer protocol between frame_rx, ring_mgr, scheduler and host_rd

const
  -- contexts, ring and frames in words
  NCTX: 1;
  SIZE: 6;
  MINLEN: 2;
  MAXLEN: 3;
  MAXBURST: 2;
  MAXFRAMES: 3;
  NFR: 5;

  -- queues: host_rd grants, htx_fifo words, reads in flight, host requests
  GQ: 1;
  FIFO: 1;
  RDQ: 1;
  NREQ: 2;

  -- Each reset and reconfiguration may happen once per run. Otherwise a
  -- reset could always clear a stuck ring and hide a liveness failure.
  LINK_RESETS: 1;
  HOST_RESETS: 1;
  RECONFIGS: 1;

type
  Ctx: scalarset(NCTX);
  Off: 0..SIZE-1;
  Len: MINLEN..MAXLEN;
  Idx: 0..MAXLEN-1;
  Frame: 0..NFR-1;
  Frames: 0..MAXFRAMES;
  Burst: 1..MAXBURST;

  -- A word names its frame by the frame's place among the frames the
  -- context still tracks, so that the numbering does not grow the states.
  Word: record
    id: Frame;
    idx: Idx;
    len: Len;
  end;

  Context: record
    en: boolean;
    pending: boolean;
    newEn: boolean;
    c: Off;
    r: Off;
    cWrap: boolean;
    rWrap: boolean;
    ready: Frames;
    released: Frames;
    linkHold: boolean;
    linkWords: Len;
    linkFailed: boolean;
    hostHold: boolean;
    hostWords: Len;
  end;

  -- frame_rx to ring_mgr, with open_failed on an open and the frame's error
  -- count on an abort
  LinkKind: enum { L_OPEN, L_COMMIT, L_ABORT };
  LinkMsg: record
    valid: boolean;
    kind: LinkKind;
    ep: Ctx;
    words: Len;
    failed: boolean;
    counted: boolean;
  end;

  -- ring_mgr to frame_rx
  Ack: record
    valid: boolean;
    ok: boolean;
    off: Off;
  end;

  -- FR_IDLE also covers a frame whose first payload word has not come yet,
  -- because such a frame asks ring_mgr nothing
  FrState: enum { FR_IDLE, FR_OPEN, FR_HELD, FR_REFUSED };
  FrameRx: record
    st: FrState;
    ep: Ctx;
    words: Len;
    id: Frame;
  end;

  -- a failed frame's open that is still unanswered
  Orphan: record
    valid: boolean;
    ep: Ctx;
  end;

  -- frame_rx's registered count of a failed frame (FRAME_ERRORS, CRC_ERRORS
  -- or OVERFLOW_DROPS, which the model does not tell apart), and whether it
  -- belongs to the orphan, in which case open_failed goes out with it
  Pulse: record
    valid: boolean;
    orphan: boolean;
  end;

  SchState: enum { SCH_IDLE, SCH_TAKEN, SCH_OUT };
  Scheduler: record
    st: SchState;
    ep: Ctx;
    frames: 0..MAXBURST;
  end;

  Release: record
    valid: boolean;
    ep: Ctx;
    frames: Burst;
  end;

  Grant: record
    ep: Ctx;
    frames: 0..MAXBURST;
  end;

  HrState: enum { HR_IDLE, HR_DESC, HR_DESC_WAIT, HR_PAY };
  HostRd: record
    st: HrState;
    ep: Ctx;
    left: 0..MAXBURST;
    off: Off;
    len: Len;
    issued: 0..MAXLEN;
    pushed: 0..MAXLEN;
  end;

  -- host_rd to ring_mgr: frame start or frame done
  HrMsg: record
    valid: boolean;
    done: boolean;
    ep: Ctx;
    words: Len;
  end;

  ReadRsp: record
    desc: boolean;
    w: Word;
  end;

  FifoWord: record
    zero: boolean;
    ep: Ctx;
    w: Word;
    burstLast: boolean;
  end;

  Receiver: record
    busy: boolean;
    ep: Ctx;
    id: Frame;
    next: Idx;
  end;

  -- Committed frames of a context in ring order. The first `passed` are
  -- behind R, the first `recv` have reached the host, and a frame is
  -- forgotten once both hold.
  Ghost: record
    n: 0..NFR;
    len: array [Frame] of Len;
    passed: 0..NFR;
    recv: 0..NFR;
    rel: Frames;
  end;

var
  -- ring words and contexts
  mem: array [Ctx] of array [Off] of Word;
  ctx: array [Ctx] of Context;

  -- link side
  lr: LinkMsg;
  la: Ack;
  fr: FrameRx;
  orphan: Orphan;
  pulse: Pulse;
  linkReset: boolean;
  linkResets: 0..LINK_RESETS;

  -- host events and scheduler
  ev: record valid: boolean; ep: Ctx; end;
  sch: Scheduler;
  rel: Release;

  -- host side
  hrq: array [0..GQ-1] of Grant;
  hrqN: 0..GQ;
  hr: HostRd;
  hm: HrMsg;
  rdq: array [0..RDQ-1] of ReadRsp;
  rdqN: 0..RDQ;
  fifo: array [0..FIFO-1] of FifoWord;
  fifoN: 0..FIFO;
  hostReset: boolean;
  hostResets: 0..HOST_RESETS;

  -- ghost state: the host's receiver and its requests, the committed frames
  rx: Receiver;
  req: array [0..NREQ-1] of Ctx;
  reqN: 0..NREQ;
  gh: array [Ctx] of Ghost;
  reconfigs: 0..RECONFIGS;

  -- ghost state: counts of the frame that owns the link open or hold, and
  -- whether any frame was counted twice or ended uncounted though owed a count
  lf: record
    live: boolean;
    counts: 0..2;
  end;
  miscounted: boolean;

------------------------------------------------------------------------------
-- helpers

function wrap(o: 0..2*SIZE): Off;
begin
  return o % SIZE;
end;

-- C and R each carry a wrap bit, so that a full ring is told from an empty one
function level(e: Ctx): 0..SIZE;
begin
  if ctx[e].c = ctx[e].r & ctx[e].cWrap != ctx[e].rWrap then
    return SIZE;
  end;
  return (ctx[e].c + SIZE - ctx[e].r) % SIZE;
end;

procedure advance(var p: Off; var w: boolean; n: Len);
begin
  if p + n >= SIZE then
    w := !w;
  end;
  p := wrap(p + n);
end;

-- words of the committed frames that R has not passed
function trueLevel(e: Ctx): 0..NFR*MAXLEN;
var s: 0..NFR*MAXLEN;
begin
  s := 0;
  for i: Frame do
    if i >= gh[e].passed & i < gh[e].n then
      s := s + gh[e].len[i];
    end;
  end;
  return s;
end;

-- host_rd keeps gr_ready high while in reset and drops what it takes, so a
-- grant decided before the reset cannot answer a request after it
function grReady(): boolean;
begin
  return hostReset | hrqN < GQ;
end;

procedure clearWords(e: Ctx; o: Off; n: Len);
begin
  for k := 0 to MAXLEN-1 do
    if k < n then
      undefine mem[e][wrap(o + k)];
    end;
  end;
end;

procedure renumber(e: Ctx; i: Frame);
begin
  for o: Off do
    if !isundefined(mem[e][o].id) then
      assert mem[e][o].id != i "word of a forgotten frame left in the ring";
      if mem[e][o].id > i then
        mem[e][o].id := mem[e][o].id - 1;
      end;
    end;
  end;
  for k := 0 to FIFO-1 do
    if k < fifoN & !fifo[k].zero & fifo[k].ep = e then
      assert fifo[k].w.id != i "word of a forgotten frame left in htx_fifo";
      if fifo[k].w.id > i then
        fifo[k].w.id := fifo[k].w.id - 1;
      end;
    end;
  end;
  for k := 0 to RDQ-1 do
    if k < rdqN & hr.ep = e then
      assert rdq[k].w.id != i "read of a forgotten frame in flight";
      if rdq[k].w.id > i then
        rdq[k].w.id := rdq[k].w.id - 1;
      end;
    end;
  end;
  if rx.busy & rx.ep = e then
    assert rx.id != i "host receives a forgotten frame";
    if rx.id > i then
      rx.id := rx.id - 1;
    end;
  end;
  if fr.st = FR_HELD & fr.ep = e then
    assert fr.id > i "open frame numbered below a committed one";
    fr.id := fr.id - 1;
  end;
end;

procedure ghostDrop(e: Ctx; i: Frame);
begin
  alias g: gh[e] do
    assert i < g.n "ghost frame missing";
    for k := 0 to NFR-1 do
      if k >= i & k + 1 < g.n then
        g.len[k] := g.len[k+1];
      end;
    end;
    g.n := g.n - 1;
    undefine g.len[g.n];
  end;
  renumber(e, i);
end;

-- forget the frames that are behind R and received
procedure ghostTrim(e: Ctx);
begin
  alias g: gh[e] do
    while g.passed > 0 & g.recv > 0 do
      ghostDrop(e, 0);
      g.passed := g.passed - 1;
      g.recv := g.recv - 1;
    end;
  end;
end;

procedure reqPop(e: Ctx);
begin
  assert reqN > 0 "answer without a request";
  assert req[0] = e "answer for another endpoint";
  for k := 0 to NREQ-1 do
    if k + 1 < reqN then
      req[k] := req[k+1];
    end;
  end;
  reqN := reqN - 1;
  undefine req[reqN];
end;

procedure hrqPop();
begin
  for k := 0 to GQ-1 do
    if k + 1 < hrqN then
      hrq[k] := hrq[k+1];
    end;
  end;
  hrqN := hrqN - 1;
  undefine hrq[hrqN];
end;

procedure hrSend(d: boolean; e: Ctx; n: Len);
begin
  hm.valid := true;
  hm.done := d;
  hm.ep := e;
  hm.words := n;
end;

-- a frame done still on its way to ring_mgr
function donePending(e: Ctx): boolean;
begin
  return hm.valid & hm.done & hm.ep = e;
end;

function linkHeld(): boolean;
begin
  return exists e: Ctx do ctx[e].linkHold end;
end;

-- Only the frame that owns the link open or hold can be counted by more
-- than one event. Any other failed frame is counted by its pulse alone.
procedure linkCount();
begin
  assert lf.live "count for a frame that owns no link open";
  if lf.counts < 2 then
    lf.counts := lf.counts + 1;
  end;
end;

procedure linkRetire(owed: boolean);
begin
  assert lf.live "end of a frame that owns no link open";
  if lf.counts > 1 | (owed & lf.counts = 0) then
    miscounted := true;
  end;
  undefine lf;
  lf.live := false;
end;

------------------------------------------------------------------------------

startstate
begin
  undefine mem;
  for e: Ctx do
    ctx[e].en := true;
    ctx[e].pending := false;
    undefine ctx[e].newEn;
    ctx[e].c := 0;
    ctx[e].r := 0;
    ctx[e].cWrap := false;
    ctx[e].rWrap := false;
    ctx[e].ready := 0;
    ctx[e].released := 0;
    ctx[e].linkHold := false;
    undefine ctx[e].linkWords;
    undefine ctx[e].linkFailed;
    ctx[e].hostHold := false;
    undefine ctx[e].hostWords;
    gh[e].n := 0;
    undefine gh[e].len;
    gh[e].passed := 0;
    gh[e].recv := 0;
    gh[e].rel := 0;
  end;
  undefine lr;
  lr.valid := false;
  undefine la;
  la.valid := false;
  undefine fr;
  fr.st := FR_IDLE;
  undefine orphan;
  orphan.valid := false;
  undefine pulse;
  pulse.valid := false;
  linkReset := false;
  linkResets := 0;
  undefine ev;
  ev.valid := false;
  undefine sch;
  sch.st := SCH_IDLE;
  undefine rel;
  rel.valid := false;
  undefine hrq;
  hrqN := 0;
  undefine hr;
  hr.st := HR_IDLE;
  undefine hm;
  hm.valid := false;
  undefine rdq;
  rdqN := 0;
  undefine fifo;
  fifoN := 0;
  hostReset := false;
  hostResets := 0;
  undefine rx;
  rx.busy := false;
  undefine req;
  reqN := 0;
  reconfigs := 0;
  undefine lf;
  lf.live := false;
  miscounted := false;
end;

------------------------------------------------------------------------------
-- frame_rx

procedure frIdle();
begin
  undefine fr;
  fr.st := FR_IDLE;
end;

procedure sendLink(k: LinkKind; e: Ctx; counted: boolean);
begin
  assert !lr.valid "frame_rx sends over a message in flight";
  lr.valid := true;
  lr.kind := k;
  lr.ep := e;
  undefine lr.words;
  undefine lr.failed;
  if k = L_ABORT then
    lr.counted := counted;
  else
    undefine lr.counted;
  end;
end;

-- The first payload word opens the frame. Its open waits while a commit or
-- abort is still on its way to ring_mgr, or an orphan's open is unanswered.
ruleset e: Ctx; n: Len do
  rule "frame_rx opens frame"
    !linkReset & fr.st = FR_IDLE & !orphan.valid & !lr.valid
  ==>
  begin
    fr.st := FR_OPEN;
    fr.ep := e;
    fr.words := n;
    sendLink(L_OPEN, e, false);
    lr.words := n;
    lr.failed := false;
    lf.live := true;
    lf.counts := 0;
  end;
end;

-- a frame that fails before its first payload word, or while its open waits
rule "frame_rx drops frame without open"
  !linkReset & fr.st = FR_IDLE & !pulse.valid
==>
begin
  pulse.valid := true;
  pulse.orphan := false;
end;

-- A frame that fails while its open is unanswered is counted at once and
-- leaves an orphan. open_failed goes out with the count.
rule "frame_rx drops frame with open unanswered"
  !linkReset & fr.st = FR_OPEN & !pulse.valid
==>
begin
  orphan.valid := true;
  orphan.ep := fr.ep;
  pulse.valid := true;
  pulse.orphan := true;
  frIdle();
end;

-- The count reaches the counters, and open_failed reaches ring_mgr, a cycle
-- after the close. That is with the open's evaluation or with its answer, so
-- ring_mgr marks the open or the hold it granted.
rule "frame_rx counts failed frame"
  !linkReset & pulse.valid
==>
begin
  if pulse.orphan then
    assert orphan.valid "open_failed without an orphan";
    linkCount();
    if lr.valid & lr.kind = L_OPEN then
      lr.failed := true;
    elsif ctx[orphan.ep].linkHold then
      assert la.valid & la.ok "open_failed after the grant was taken";
      ctx[orphan.ep].linkFailed := true;
    end;
  end;
  undefine pulse;
  pulse.valid := false;
end;

-- The frame's words go out speculatively right after the grant. Each write
-- must land in the free space that starts at C. An orphan is aborted in the
-- cycle of its grant and forgotten if refused, and its count always leaves
-- before the answer comes back.
rule "frame_rx takes ack"
  la.valid & !linkReset & !(pulse.valid & pulse.orphan)
==>
var o: Off;
begin
  if orphan.valid then
    if la.ok then
      sendLink(L_ABORT, orphan.ep, false);
    else
      linkRetire(true);
    end;
    undefine orphan;
    orphan.valid := false;
  elsif fr.st = FR_OPEN then
    if la.ok then
      assert la.off = ctx[fr.ep].c "open_offset is not C";
      assert trueLevel(fr.ep) + fr.words <= SIZE "link writes over committed data";
      fr.id := gh[fr.ep].n;
      for k := 0 to MAXLEN-1 do
        if k < fr.words then
          o := wrap(la.off + k);
          assert isundefined(mem[fr.ep][o].id) "link writes a word that is in use";
          mem[fr.ep][o].id := fr.id;
          mem[fr.ep][o].idx := k;
          mem[fr.ep][o].len := fr.words;
        end;
      end;
      fr.st := FR_HELD;
    else
      -- counted at its close like a frame without an open
      linkRetire(false);
      frIdle();
      fr.st := FR_REFUSED;
    end;
  else
    error "open_ack while no open is pending";
  end;
  undefine la;
  la.valid := false;
end;

-- A held frame that fails its checks or its CRC is counted with the abort,
-- so that a link reset before the abort counts it only as cut. A frame whose
-- end word came before the grant also ends here.
ruleset good: boolean do
  rule "frame_rx ends frame"
    !linkReset & fr.st = FR_HELD & !lr.valid
  ==>
  begin
    sendLink(good ? L_COMMIT : L_ABORT, fr.ep, !good);
    frIdle();
  end;
end;

rule "frame_rx ends refused frame"
  !linkReset & fr.st = FR_REFUSED & !pulse.valid
==>
begin
  pulse.valid := true;
  pulse.orphan := false;
  frIdle();
end;

------------------------------------------------------------------------------
-- ring_mgr, link side

rule "ring_mgr open"
  lr.valid & lr.kind = L_OPEN & !la.valid
==>
begin
  alias x: ctx[lr.ep] do
    la.valid := true;
    if !linkReset & x.en & !x.pending & SIZE - level(lr.ep) >= lr.words then
      if x.linkHold then
        error "open while a link frame is held";
      end;
      x.linkHold := true;
      x.linkWords := lr.words;
      x.linkFailed := lr.failed;
      la.ok := true;
      la.off := x.c;
    else
      la.ok := false;
      la.off := 0;
    end;
  end;
  undefine lr;
  lr.valid := false;
end;

rule "ring_mgr commit"
  lr.valid & lr.kind = L_COMMIT
==>
var e: Ctx;
begin
  e := lr.ep;
  alias x: ctx[e]; g: gh[e] do
    if !x.linkHold then
      error "commit without a link hold";
    end;
    assert g.n < NFR "ghost queue full";
    assert mem[e][x.c].idx = 0 & mem[e][x.c].id = g.n "descriptor not at C";
    g.len[g.n] := x.linkWords;
    g.n := g.n + 1;
    advance(x.c, x.cWrap, x.linkWords);
    x.ready := x.ready + 1;
    x.linkHold := false;
    undefine x.linkWords;
    undefine x.linkFailed;
  end;
  undefine lr;
  lr.valid := false;
  linkCount();
  linkRetire(true);
end;

rule "ring_mgr abort"
  lr.valid & lr.kind = L_ABORT
==>
begin
  alias x: ctx[lr.ep] do
    if !x.linkHold then
      error "abort without a link hold";
    end;
    clearWords(lr.ep, x.c, x.linkWords);
    x.linkHold := false;
    undefine x.linkWords;
    undefine x.linkFailed;
  end;
  if lr.counted then
    linkCount();
  end;
  linkRetire(true);
  undefine lr;
  lr.valid := false;
end;

------------------------------------------------------------------------------
-- link domain reset

-- A frame's count still in frame_rx's register when the reset enters is
-- lost with it. If ring_mgr holds the frame, the cut counts it instead.
-- Otherwise the frame had no open, or its open was unanswered or refused, and
-- it is counted nowhere. The specification accepts that weakness, and the
-- ghost excuses such a frame here and only here. A commit or abort lost the
-- same way leaves the hold to the cut, as a reset a cycle earlier would,
-- which is why the model delivers those before the cut.
rule "link reset asserted"
  !linkReset & linkResets < LINK_RESETS
==>
begin
  linkReset := true;
  linkResets := linkResets + 1;
  if lf.live & !linkHeld() then
    linkRetire(orphan.valid & !(pulse.valid & pulse.orphan));
  end;
  frIdle();
  undefine orphan;
  orphan.valid := false;
  undefine pulse;
  pulse.valid := false;
end;

-- ring_mgr drops the link hold in every cycle in which link_rst_n is low and
-- refuses every open then, because an open taken just before the reset is
-- answered after it. A hold marked by open_failed is not counted, because
-- frame_rx has counted that frame already.
ruleset e: Ctx do
  rule "ring_mgr link cut"
    linkReset & ctx[e].linkHold & !(lr.valid & lr.kind != L_OPEN)
  ==>
  begin
    clearWords(e, ctx[e].c, ctx[e].linkWords);
    if !ctx[e].linkFailed then
      linkCount();
    end;
    ctx[e].linkHold := false;
    undefine ctx[e].linkWords;
    undefine ctx[e].linkFailed;
    linkRetire(true);
  end;
end;

rule "frame_rx in reset ignores ack"
  linkReset & la.valid
==>
begin
  undefine la;
  la.valid := false;
end;

-- a CONTROL reset lasts microseconds, far longer than any pulse in flight
rule "link reset released"
  linkReset & !lr.valid & !la.valid
  & forall e: Ctx do !ctx[e].linkHold end
==>
begin
  linkReset := false;
end;

------------------------------------------------------------------------------
-- host requests and scheduler

ruleset e: Ctx do
  rule "host request"
    !hostReset & !ev.valid & reqN < NREQ
  ==>
  begin
    ev.valid := true;
    ev.ep := e;
    req[reqN] := e;
    reqN := reqN + 1;
  end;
end;

rule "scheduler takes event"
  sch.st = SCH_IDLE & ev.valid & grReady()
==>
begin
  sch.st := SCH_TAKEN;
  sch.ep := ev.ep;
  undefine ev;
  ev.valid := false;
end;

-- the burst follows CTX_SCHED, which may change at any time
ruleset b: Burst do
  rule "scheduler decides"
    sch.st = SCH_TAKEN & !rel.valid
  ==>
  begin
    alias x: ctx[sch.ep] do
      if x.en & !x.pending & x.ready >= b then
        rel.valid := true;
        rel.ep := sch.ep;
        rel.frames := b;
        sch.frames := b;
      else
        sch.frames := 0;
      end;
    end;
    sch.st := SCH_OUT;
  end;
end;

-- the release pulse and the grant leave in one cycle, and host_rd acts on
-- the grant a cycle later
rule "scheduler pushes grant"
  sch.st = SCH_OUT & grReady() & !rel.valid
==>
begin
  if !hostReset then
    hrq[hrqN].ep := sch.ep;
    hrq[hrqN].frames := sch.frames;
    hrqN := hrqN + 1;
  end;
  undefine sch;
  sch.st := SCH_IDLE;
end;

rule "ring_mgr release"
  rel.valid
==>
begin
  alias x: ctx[rel.ep] do
    x.ready := x.ready - rel.frames;
    x.released := x.released + rel.frames;
    gh[rel.ep].rel := gh[rel.ep].rel + rel.frames;
  end;
  undefine rel;
  rel.valid := false;
end;

------------------------------------------------------------------------------
-- host_rd

rule "host_rd answers zero-length"
  !hostReset & hr.st = HR_IDLE & hrqN > 0 & hrq[0].frames = 0
  & fifoN + rdqN < FIFO
==>
begin
  fifo[fifoN].zero := true;
  fifo[fifoN].ep := hrq[0].ep;
  undefine fifo[fifoN].w;
  fifo[fifoN].burstLast := true;
  fifoN := fifoN + 1;
  hrqPop();
end;

-- R is read no earlier than the cycle after host_rd's own frame done
rule "host_rd takes grant"
  !hostReset & hr.st = HR_IDLE & hrqN > 0 & hrq[0].frames > 0 & !hm.valid
==>
begin
  hr.st := HR_DESC;
  hr.ep := hrq[0].ep;
  hr.left := hrq[0].frames;
  hr.off := ctx[hrq[0].ep].r;
  hrqPop();
end;

-- A read samples the word when it is issued. Ownership keeps the word
-- unchanged until the response returns.
procedure issueRead(d: boolean; k: Idx);
var i: 0..NFR;
    r: Off;
    rl: Frames;
begin
  alias g: gh[hr.ep] do
    i := g.passed;
    r := ctx[hr.ep].r;
    rl := g.rel;
    if donePending(hr.ep) then
      i := i + 1;
      r := wrap(r + hm.words);
      rl := rl - 1;
    end;
    assert i < g.n "host reads beyond the committed frames";
    assert rl >= 1 "host reads an unreleased frame";
    assert hr.off = r "host reads away from R";
    assert k < g.len[i] "host reads past the frame";
  end;
  assert rdqN < RDQ "read queue overflow";
  rdq[rdqN].desc := d;
  rdq[rdqN].w := mem[hr.ep][wrap(hr.off + k)];
  rdqN := rdqN + 1;
end;

rule "host_rd reads descriptor"
  !hostReset & hr.st = HR_DESC & rdqN < RDQ
==>
begin
  issueRead(true, 0);
  hr.st := HR_DESC_WAIT;
end;

rule "host_rd reads payload"
  !hostReset & hr.st = HR_PAY & hr.issued < hr.len & rdqN < RDQ
  & fifoN + rdqN < FIFO
==>
begin
  issueRead(false, hr.issued);
  hr.issued := hr.issued + 1;
end;

-- frame start leaves once the descriptor is back, frame done with the last
-- payload word
rule "buffer returns read"
  !hostReset & rdqN > 0 & !hm.valid
==>
var x: ReadRsp;
begin
  x := rdq[0];
  for k := 0 to RDQ-1 do
    if k + 1 < rdqN then
      rdq[k] := rdq[k+1];
    end;
  end;
  rdqN := rdqN - 1;
  undefine rdq[rdqN];

  if x.desc then
    if hr.st != HR_DESC_WAIT then
      error "descriptor response while none is expected";
    end;
    assert x.w.idx = 0 "descriptor word expected";
    hr.len := x.w.len;
    hrSend(false, hr.ep, hr.len);
    hr.issued := 1;
    hr.pushed := 1;
    hr.st := HR_PAY;
  else
    if hr.st != HR_PAY then
      error "payload response while none is expected";
    end;
    assert fifoN < FIFO "htx_fifo overflow";
    fifo[fifoN].zero := false;
    fifo[fifoN].ep := hr.ep;
    fifo[fifoN].w := x.w;
    fifo[fifoN].burstLast := hr.left = 1 & x.w.idx = x.w.len - 1;
    fifoN := fifoN + 1;
    hr.pushed := hr.pushed + 1;
    if hr.pushed = hr.len then
      hrSend(true, hr.ep, hr.len);
      hr.left := hr.left - 1;
      hr.off := wrap(hr.off + hr.len);
      undefine hr.len;
      undefine hr.issued;
      undefine hr.pushed;
      if hr.left = 0 then
        undefine hr;
        hr.st := HR_IDLE;
      else
        hr.st := HR_DESC;
      end;
    end;
  end;
end;

------------------------------------------------------------------------------
-- ring_mgr, host side

rule "ring_mgr frame start"
  hm.valid & !hm.done
==>
begin
  alias x: ctx[hm.ep] do
    if x.hostHold then
      error "frame start while a host frame is held";
    end;
    assert x.released >= 1 "frame start without a released frame";
    x.hostHold := true;
    x.hostWords := hm.words;
  end;
  undefine hm;
  hm.valid := false;
end;

rule "ring_mgr frame done"
  hm.valid & hm.done
==>
var e: Ctx;
begin
  e := hm.ep;
  alias x: ctx[e] do
    if !x.hostHold then
      error "frame done without a host frame held";
    end;
    assert x.hostWords = hm.words "frame done with another length";
    clearWords(e, x.r, x.hostWords);
    advance(x.r, x.rWrap, x.hostWords);
    x.released := x.released - 1;
    x.hostHold := false;
    undefine x.hostWords;
  end;
  undefine hm;
  hm.valid := false;
  gh[e].passed := gh[e].passed + 1;
  gh[e].rel := gh[e].rel - 1;
  ghostTrim(e);
end;

------------------------------------------------------------------------------
-- host domain reset

rule "host reset asserted"
  !hostReset & hostResets < HOST_RESETS
==>
begin
  hostReset := true;
  hostResets := hostResets + 1;
  undefine hr;
  hr.st := HR_IDLE;
  undefine hrq;
  hrqN := 0;
  undefine rdq;
  rdqN := 0;
  undefine fifo;
  fifoN := 0;
  undefine rx;
  rx.busy := false;
  undefine ev;
  ev.valid := false;
  undefine req;
  reqN := 0;
end;

-- ring_mgr skips the held frame and returns RELEASED to READY in every cycle
-- in which host_rst_n is low, because the scheduler can still release a burst
-- for an event it took before the reset
rule "ring_mgr host cut"
  hostReset & !hm.valid & !rel.valid
  & exists e: Ctx do ctx[e].hostHold | ctx[e].released > 0 end
==>
begin
  for e: Ctx do
    alias x: ctx[e] do
      if x.hostHold then
        clearWords(e, x.r, x.hostWords);
        advance(x.r, x.rWrap, x.hostWords);
        x.released := x.released - 1;
        x.hostHold := false;
        undefine x.hostWords;
        ghostDrop(e, gh[e].passed);
      end;
      x.ready := x.ready + x.released;
      x.released := 0;
      gh[e].rel := 0;
    end;
  end;
end;

rule "host reset released"
  hostReset & !hm.valid & !rel.valid & sch.st = SCH_IDLE
  & forall e: Ctx do !ctx[e].hostHold & ctx[e].released = 0 end
==>
begin
  hostReset := false;

  -- frames behind R whose last words were still in htx_fifo are lost
  for e: Ctx do
    if gh[e].recv < gh[e].passed then
      gh[e].recv := gh[e].passed;
    end;
    ghostTrim(e);
  end;
end;

------------------------------------------------------------------------------
-- host bus receiver

rule "host bus word"
  !hostReset & fifoN > 0
==>
var x: FifoWord;
begin
  x := fifo[0];
  for k := 0 to FIFO-1 do
    if k + 1 < fifoN then
      fifo[k] := fifo[k+1];
    end;
  end;
  fifoN := fifoN - 1;
  undefine fifo[fifoN];

  if x.zero then
    assert !rx.busy "zero-length response inside a frame";
    reqPop(x.ep);
  else
    alias g: gh[x.ep] do
      if x.w.idx = 1 then
        assert !rx.busy "frame starts inside a frame";
        assert g.recv < g.n "host receives a frame that was never committed";
        assert x.w.id = g.recv "host receives frames out of order";
        assert x.w.len = g.len[g.recv] "host receives a frame of another length";
        rx.busy := true;
        rx.ep := x.ep;
        rx.id := x.w.id;
      else
        assert rx.busy "payload word outside a frame";
        assert rx.ep = x.ep & rx.id = x.w.id & rx.next = x.w.idx "frame words out of order";
      end;
      if x.w.idx = x.w.len - 1 then
        g.recv := g.recv + 1;
        undefine rx;
        rx.busy := false;
        if x.burstLast then
          reqPop(x.ep);
        end;
        ghostTrim(x.ep);
      else
        rx.next := x.w.idx + 1;
      end;
    end;
  end;
end;

------------------------------------------------------------------------------
-- context reconfiguration

ruleset e: Ctx; n: boolean do
  rule "CTX_BASE write"
    !ctx[e].pending & reconfigs < RECONFIGS
  ==>
  begin
    ctx[e].pending := true;
    ctx[e].newEn := n;
    reconfigs := reconfigs + 1;
  end;
end;

ruleset e: Ctx do
  rule "ring_mgr applies configuration"
    ctx[e].pending & !ctx[e].linkHold & !ctx[e].hostHold & ctx[e].released = 0
    & !(lr.valid & lr.kind = L_OPEN & lr.ep = e)
    & !(rel.valid & rel.ep = e)
  ==>
  begin
    alias x: ctx[e] do
      x.en := x.newEn;
      undefine x.newEn;
      x.pending := false;
      x.c := 0;
      x.r := 0;
      x.cWrap := false;
      x.rWrap := false;
      x.ready := 0;
      x.released := 0;
    end;
    undefine mem[e];

    -- committed frames that were never released are discarded
    alias g: gh[e] do
      while g.n > g.passed do
        g.n := g.n - 1;
        undefine g.len[g.n];
      end;
      g.rel := 0;
    end;
  end;
end;

------------------------------------------------------------------------------
-- properties

invariant "READY and RELEASED count the committed frames"
  forall e: Ctx do
    ctx[e].released = gh[e].rel
    & ctx[e].ready + ctx[e].released = gh[e].n - gh[e].passed
  end;

invariant "fill level matches the committed frames"
  forall e: Ctx do
    level(e) = trueLevel(e)
  end;

invariant "C lies one fill level after R"
  forall e: Ctx do
    ctx[e].c = wrap(ctx[e].r + trueLevel(e) % SIZE)
  end;

invariant "held link frame fits the ring"
  forall e: Ctx do
    !ctx[e].linkHold | trueLevel(e) + ctx[e].linkWords <= SIZE
  end;

-- A frame is stored, counted as an error or cut. The frames excused are
-- named at "link reset asserted".
invariant "every frame is counted at most once, and once unless excused"
  !miscounted & (!lf.live | lf.counts <= 1);

liveness "released frames are sent"
  forall e: Ctx do
    ctx[e].released = 0 & !ctx[e].hostHold & gh[e].passed = 0
  end;

liveness "a ring drains"
  forall e: Ctx do
    gh[e].n = 0
  end;

liveness "a full-size frame is admitted"
  (exists e: Ctx do
    ctx[e].linkHold & ctx[e].linkWords = MAXLEN
  end)
  | (forall e: Ctx do !ctx[e].en end);

liveness "a configuration is applied"
  forall e: Ctx do
    !ctx[e].pending
  end;
