-- ============================================================================
-- arbiter_pipeline.m
-- Arbiter grant, update and issue stages, cycle by cycle
-- ============================================================================

const
  ROWS    : 2;
  WORDS   : 2;
  FRAMES  : 3;

  -- cycles from a row's first write grant to its started row being visible
  STARTED_LATENCY : 1;
  -- same-cycle write grant seen by the read check
  BYPASS          : true;
  -- refuse rows of a closed frame against the committed count
  CLOSE_BY_COMMITTED : false;

type
  frame_t  : 0 .. FRAMES - 1;
  seen_t   : -1 .. FRAMES - 1;
  row_t    : 0 .. ROWS - 1;
  word_t   : 0 .. WORDS - 1;
  count_t  : 0 .. ROWS;
  buffer_t : 0 .. 1;
  port_t   : enum { PF, RF };

  -- FRAMES means never written
  tag_t    : 0 .. FRAMES;

  -- request choice per cycle, FRAMES means none
  ask_t    : 0 .. FRAMES;

  result_t : enum { WAIT, READ, SHORT_FRAME, TEMPLATE_LOST };
  head_t   : enum { EMPTY_HEAD, NEXT, CLOSE };
  kind_t   : enum { NONE, WRITE, RD };
  phase_t  : enum { IDLE, REQUEST, ISSUED };

  command : record
    kind   : kind_t;
    buffer : buffer_t;
    row    : row_t;
    word   : word_t;
    frame  : frame_t;
    port   : port_t;
  end;

  buffer_state : record
    valid       : boolean;
    frame       : frame_t;
    started     : count_t;
    committed   : count_t;
    closed      : boolean;
    closed_rows : count_t;
    old_rows    : count_t;
  end;

  port_state : record
    phase : phase_t;
    frame : frame_t;
    row   : row_t;
  end;

  pending_start : record
    valid  : boolean;
    buffer : buffer_t;
    rows   : count_t;
  end;

var
  -- pix side, seen through the pyramid FIFO head
  pix_frame : seen_t;
  pix_open  : boolean;
  pix_row   : count_t;
  pix_word  : word_t;

  -- arbiter registers
  buffers   : array [buffer_t] of buffer_state;
  late      : pending_start;

  -- pipeline: granted, then issued two cycles later
  stage1_write : command;
  stage1_read  : command;
  stage2_write : command;
  stage2_read  : command;

  sdram     : array [buffer_t] of array [row_t] of array [word_t] of tag_t;

  ports     : array [port_t] of port_state;

  -- reference state, updated at grant
  ghost_holder  : array [buffer_t] of seen_t;
  ghost_started : array [buffer_t] of count_t;
  ghost_rows    : array [frame_t] of count_t;
  ghost_closed  : seen_t;

const
  NO_TAG : FRAMES;
  NO_ASK : FRAMES;

-- Read check of the grant stage

function started_rows(b : buffer_t; w : command) : count_t;
begin
  if BYPASS & w.kind = WRITE & w.buffer = b & w.word = 0 then
    return w.row + 1;
  end;
  return buffers[b].started;
end;

function refused_rows(s : buffer_state) : count_t;
begin
  if CLOSE_BY_COMMITTED then return s.committed; end;
  return s.closed_rows;
end;

-- PF asks templates of frame f - 1, RF searches frame f
function check(port : port_t; f : frame_t; r : row_t; w : command) : result_t;
var s : buffer_state;
    g : frame_t;
begin
  if port = RF then
    s := buffers[f % 2];
    if !s.valid | s.frame < f then return WAIT; end;
    if s.frame > f then
      if s.frame = f + 2 & r >= s.old_rows then return SHORT_FRAME; end;
      if s.frame = f + 2 & r >= started_rows(f % 2, w) then return READ; end;
      return TEMPLATE_LOST;
    end;
    if r < s.committed then return READ; end;
    if !s.closed | r < refused_rows(s) then return WAIT; end;
    return SHORT_FRAME;
  end;

  g := f - 1;
  s := buffers[g % 2];
  if !s.valid | s.frame < g then return WAIT; end;
  if s.frame = g then
    if r < s.committed then return READ; end;
    if !s.closed | r < refused_rows(s) then return WAIT; end;
    return TEMPLATE_LOST;
  end;
  if s.frame = g + 2 & r < s.old_rows & r >= started_rows(g % 2, w) then
    return READ;
  end;
  return TEMPLATE_LOST;
end;

function data_frame(port : port_t; f : frame_t) : frame_t;
begin
  if port = PF then return f - 1; end;
  return f;
end;

-- Issue stage

procedure issue_write(c : command);
var b : buffer_t;
begin
  if c.kind = WRITE then
    b := c.buffer;
    sdram[b][c.row][c.word] := c.frame;
    if c.word = WORDS - 1 then
      assert buffers[b].committed = c.row & buffers[b].frame = c.frame
        "commit out of order";
      buffers[b].committed := c.row + 1;
    end;
  end;
end;

procedure issue_read(c : command);
var p : port_t;
begin
  if c.kind = RD then
    p := c.port;
    assert ports[p].phase = ISSUED & ports[p].frame = c.frame & ports[p].row = c.row
      "read issued for another request";
    for w : word_t do
      assert sdram[c.buffer][c.row][w] = data_frame(p, c.frame)
        "read returned data of another frame";
    end;
    undefine ports[p];
    ports[p].phase := IDLE;
  end;
end;

function request_ok(port : port_t; f : ask_t) : boolean;
begin
  if f = NO_ASK then return true; end;
  return ports[port].phase = IDLE & pix_frame >= 0 & f + 1 >= pix_frame
    & f <= pix_frame + 1 & (port = PF -> f >= 1);
end;

function head_ok(h : head_t) : boolean;
begin
  switch h
  case EMPTY_HEAD:
    return true;
  case NEXT:
    return (!pix_open & pix_frame < FRAMES - 1) | (pix_open & pix_row < ROWS);
  case CLOSE:
    return pix_open & pix_word = 0;
  end;
  return false;
end;

ruleset h : head_t; pick : port_t;
        pf_ask : ask_t; pf_row : row_t; rf_ask : ask_t; rf_row : row_t do
  rule "cycle"
    head_ok(h) & request_ok(PF, pf_ask) & request_ok(RF, rf_ask)
    & (pf_ask = NO_ASK -> pf_row = 0) & (rf_ask = NO_ASK -> rf_row = 0)
  ==>
  var wr      : command;
      rd      : command;
      result  : result_t;
      b       : buffer_t;
      g       : frame_t;
      start   : pending_start;
      opened  : seen_t;
      closing : boolean;
      justified : boolean;
  begin
    -- write grant
    undefine wr;
    wr.kind := NONE;
    opened  := -1;
    closing := false;
    if h = NEXT & !pix_open then
      pix_frame := pix_frame + 1;
      pix_open  := true;
      pix_row   := 0;
      pix_word  := 0;
      opened    := pix_frame;
      ghost_holder[pix_frame % 2]  := pix_frame;
      ghost_started[pix_frame % 2] := 0;
    elsif h = NEXT then
      wr.kind   := WRITE;
      wr.buffer := pix_frame % 2;
      wr.row    := pix_row;
      wr.word   := pix_word;
      wr.frame  := pix_frame;
      if pix_word = 0 then
        ghost_started[wr.buffer] := pix_row + 1;
      end;
      if pix_word = WORDS - 1 then
        pix_word := 0;
        pix_row  := pix_row + 1;
      else
        pix_word := pix_word + 1;
      end;
    elsif h = CLOSE then
      closing := true;
      ghost_rows[pix_frame] := pix_row;
      ghost_closed := pix_frame;
    end;

    -- read check against this cycle's registers
    undefine rd;
    rd.kind := NONE;
    if ports[pick].phase = REQUEST then
      result := check(pick, ports[pick].frame, ports[pick].row, wr);
      g := data_frame(pick, ports[pick].frame);
      b := g % 2;
      if result = READ then
        rd.kind   := RD;
        rd.buffer := b;
        rd.row    := ports[pick].row;
        rd.frame  := ports[pick].frame;
        rd.port   := pick;
        ports[pick].phase := ISSUED;
      elsif result != WAIT then
        justified := false;
        if ghost_closed >= g then
          if ports[pick].row >= ghost_rows[g] then justified := true; end;
        end;
        if ghost_holder[b] > g & ghost_started[b] > ports[pick].row then
          justified := true;
        end;
        assert justified "refused a row that the frame commits";
        undefine ports[pick];
        ports[pick].phase := IDLE;
      end;
    end;

    -- issue stage, write before read
    issue_write(stage2_write);
    issue_read(stage2_read);

    -- started row update
    undefine start;
    start.valid := false;
    if wr.kind = WRITE & wr.word = 0 then
      start.valid  := true;
      start.buffer := wr.buffer;
      start.rows   := wr.row + 1;
    end;
    if STARTED_LATENCY = 1 then
      if start.valid then
        buffers[start.buffer].started := start.rows;
      end;
    else
      if late.valid then
        buffers[late.buffer].started := late.rows;
      end;
      late := start;
    end;

    -- frame start and close bookkeeping
    if opened >= 0 then
      b := opened % 2;
      if buffers[b].valid then
        assert buffers[b].closed & buffers[b].frame = opened - 2 "buffer rotated while in use";
        buffers[b].old_rows := buffers[b].closed_rows;
      else
        buffers[b].old_rows := 0;
      end;
      buffers[b].valid     := true;
      buffers[b].frame     := opened;
      buffers[b].started   := 0;
      buffers[b].committed := 0;
      buffers[b].closed    := false;
      undefine buffers[b].closed_rows;
    end;
    if closing then
      b := pix_frame % 2;
      buffers[b].closed      := true;
      buffers[b].closed_rows := pix_row;
      pix_open := false;
      undefine pix_row;
      undefine pix_word;
    end;

    -- pipeline shift
    stage2_write := stage1_write;
    stage2_read  := stage1_read;
    stage1_write := wr;
    stage1_read  := rd;

    -- new requests
    if pf_ask != NO_ASK then
      ports[PF].phase := REQUEST;
      ports[PF].frame := pf_ask;
      ports[PF].row   := pf_row;
    end;
    if rf_ask != NO_ASK then
      ports[RF].phase := REQUEST;
      ports[RF].frame := rf_ask;
      ports[RF].row   := rf_row;
    end;
  end;
end;

startstate
begin
  pix_frame := -1;
  pix_open  := false;
  undefine pix_row;
  undefine pix_word;
  for b : buffer_t do
    undefine buffers[b];
    buffers[b].valid := false;
    ghost_started[b] := 0;
    ghost_holder[b]  := -1;
    for r : row_t do
      for w : word_t do
        sdram[b][r][w] := NO_TAG;
      end;
    end;
  end;
  undefine late;
  late.valid := false;
  undefine stage1_write;
  undefine stage1_read;
  undefine stage2_write;
  undefine stage2_read;
  stage1_write.kind := NONE;
  stage1_read.kind  := NONE;
  stage2_write.kind := NONE;
  stage2_read.kind  := NONE;
  for p : port_t do
    undefine ports[p];
    ports[p].phase := IDLE;
  end;
  undefine ghost_rows;
  ghost_closed := -1;
end;

liveness "every request is answered"
  forall p : port_t do ports[p].phase = IDLE end;
