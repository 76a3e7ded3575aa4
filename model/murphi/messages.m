const
  SLOTS : 1;
  CHANNELS : 2;
  DEPTH : 3;
  IRQ_MODULUS : 4;
  LOSS : true;
  UP_REQUESTS : true;
  ALLOCATIONS : true;
  PROGRESS : false;
  BUG_NO_HOLD : false;
  BUG_STALE_UPDATED : false;
  BUG_NO_TOGGLE : false;
  BUG_REPEAT_CLEAR : false;
  BUG_EARLY_ACK : false;
  BUG_IRQ_COMMAND : false;

type
  slot_t : 1..SLOTS;
  size_t : 0..SLOTS;
  channel_t : 0..CHANNELS;
  table_t : array [slot_t] of channel_t;
  kind_t : enum { LINK_ADDRESS, ALLOCATE_PAYLOAD };
  bit_t : 0..1;
  irq_t : 0..IRQ_MODULUS-1;
  index_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  op_t : enum { WRITE_DOWN_REQ, READ_VECTOR, CLEAR_VECTOR, READ_DOWN_REP,
                READ_UP_REQ, WRITE_UP_REP, WRITE_ALLOCATION,
                READ_PAYLOAD_STATUS, CLEAR_PAYLOAD_STATUS };
  flag_t : enum { DOWN_REP_MSG_RDY, UP_REQ_MSG_RDY };
  vector_t : array [flag_t] of boolean;

  message_t : record
    kind : kind_t;
    seq : bit_t;
  end;

  chunk_t : record
    message : message_t;
    index : bit_t;
    last : boolean;
  end;

  request_t : record
    op : op_t;
    message : message_t;
    last : boolean;
    flag : flag_t;
    channel : channel_t;
    start : slot_t;
    count : size_t;
    up : bit_t;
  end;

  reply_t : record
    op : op_t;
    vector : vector_t;
    chunk : chunk_t;
    up : bit_t;
    updated : boolean;
    handled : boolean;
  end;

  frame_t : record
    aux : boolean;
    irq : irq_t;
    reply : reply_t;
  end;

  entry_t : record
    message : message_t;
    answered : boolean;
    index : bit_t;
  end;

  allocation_t : record
    channel : channel_t;
    start : slot_t;
    count : size_t;
  end;

var
  -- source
  interrupt_driven : boolean;
  source_busy : boolean;
  source_request : request_t;
  writing : boolean;
  writing_message : message_t;
  next_seq : bit_t;
  outstanding : array [0..1] of message_t;
  outstanding_count : 0..2;
  expected_index : bit_t;
  down_step : enum { DOWN_IDLE, DOWN_READ, DOWN_CLEAR };
  up_step : enum { UP_IDLE, UP_READ, UP_CLEAR, UP_REPLY };
  up_seen : bit_t;
  irq_seen : boolean;
  allocation_step : enum { ALLOCATION_IDLE, ALLOCATION_WRITTEN,
                           ALLOCATION_UPDATED, ALLOCATION_ACT };
  expected : table_t;

  -- front end and sideband pairs
  pulse : boolean;
  input_valid : boolean;
  input_request : request_t;
  output_valid : boolean;
  output_frame : frame_t;

  -- sideband engine
  down_req : enum { BOX_EMPTY, BOX_PART, BOX_FULL };
  down_req_message : message_t;
  queue : array [index_t] of entry_t;
  queue_fill : fill_t;
  vector : vector_t;
  down_rep : chunk_t;
  up_req : bit_t;
  up_rep_full : boolean;
  up_rep : bit_t;
  allocation_queued : boolean;
  allocation : allocation_t;
  pending : table_t;
  active : table_t;
  updated : boolean;
  handled : boolean;
  -- irq_count is kept relative to the front end's latch, which saves a factor of four
  irq_ahead : irq_t;
  irq_command : boolean;
  -- the engine's last executed toggle equals the front end's toggle
  executed : boolean;
  reply : reply_t;
  reply_due : boolean;

  -- transport demux
  act : enum { ACT_NONE, ACT_SENT, ACT_MARKED };

  -- control core
  core_waiting : boolean;
  core_id : bit_t;

function last_chunk(kind : kind_t) : bit_t;
begin
  if kind = LINK_ADDRESS then return 1; else return 0; endif;
end;

function apply(table : table_t; channel : channel_t; start : slot_t; count : size_t) : table_t;
var result : table_t;
begin
  result := table;
  for s : slot_t do
    if result[s] = channel then result[s] := 0; endif;
    if s >= start & s < start + count then result[s] := channel; endif;
  endfor;
  return result;
end;

procedure announce();
begin
  if BUG_IRQ_COMMAND then
    irq_command := true;
  else
    irq_ahead := (irq_ahead + 1) % IRQ_MODULUS;
  endif;
end;

procedure post(i : index_t);
begin
  assert !vector[DOWN_REP_MSG_RDY] "DOWN_REP written while the source owns it";
  down_rep.message := queue[i].message;
  down_rep.index := queue[i].index;
  down_rep.last := queue[i].index = last_chunk(queue[i].message.kind);
  vector[DOWN_REP_MSG_RDY] := true;
  announce();
end;

procedure pop();
begin
  for i : index_t do
    if i < DEPTH - 1 then queue[i] := queue[i + 1]; endif;
  endfor;
  undefine queue[DEPTH - 1];
  queue_fill := queue_fill - 1;
end;

-- one AUX transaction in the engine
procedure execute(request : request_t);
begin
  undefine reply;
  reply.op := request.op;
  switch request.op
  case WRITE_DOWN_REQ:
    assert down_req != BOX_FULL "DOWN_REQ written while the engine reads it";
    if !request.last then
      -- rewriting the same first part is harmless
      assert down_req = BOX_EMPTY | down_req_message = request.message
        "first part of a request on a started box";
      down_req := BOX_PART;
      down_req_message := request.message;
    else
      assert down_req = BOX_PART & down_req_message = request.message
        "last part of a request that was not started";
      down_req := BOX_FULL;
    endif;
  case READ_VECTOR:
    reply.vector := vector;
  case CLEAR_VECTOR:
    if vector[request.flag] then
      vector[request.flag] := false;
      if request.flag = DOWN_REP_MSG_RDY then
        undefine down_rep;
        if queue[0].index = last_chunk(queue[0].message.kind) then
          pop();
        else
          queue[0].index := queue[0].index + 1;
        endif;
      else
        undefine up_req;
      endif;
    endif;
  case READ_DOWN_REP:
    assert vector[DOWN_REP_MSG_RDY] "DOWN_REP read while empty";
    reply.chunk := down_rep;
  case READ_UP_REQ:
    assert vector[UP_REQ_MSG_RDY] "UP_REQ read while empty";
    reply.up := up_req;
  case WRITE_UP_REP:
    assert !up_rep_full "UP_REP written while the control core owns it";
    up_rep_full := true;
    up_rep := request.up;
  case WRITE_ALLOCATION:
    assert !allocation_queued "allocation registers written before the last write landed";
    allocation_queued := true;
    allocation.channel := request.channel;
    allocation.start := request.start;
    allocation.count := request.count;
    if !BUG_STALE_UPDATED then updated := false; endif;
    handled := false;
  case READ_PAYLOAD_STATUS:
    reply.updated := updated;
    reply.handled := handled;
  case CLEAR_PAYLOAD_STATUS:
    updated := false;
  endswitch;
end;

-- source side of one AUX transaction
procedure issue(request : request_t);
begin
  assert !input_valid "input pair busy";
  source_busy := true;
  source_request := request;
  input_valid := true;
  input_request := request;
end;

procedure complete(answer : reply_t);
begin
  assert answer.op = source_request.op "reply to another transaction";
  switch answer.op
  case WRITE_DOWN_REQ:
    if !source_request.last then
      writing := true;
      writing_message := source_request.message;
    else
      writing := false;
      undefine writing_message;
      outstanding[outstanding_count] := source_request.message;
      outstanding_count := outstanding_count + 1;
      next_seq := 1 - next_seq;
    endif;
  case READ_VECTOR:
    if answer.vector[DOWN_REP_MSG_RDY] & down_step = DOWN_IDLE then
      assert outstanding_count > 0 "DOWN_REP_MSG_RDY with no request outstanding";
      down_step := DOWN_READ;
    endif;
    if answer.vector[UP_REQ_MSG_RDY] & up_step = UP_IDLE then
      up_step := UP_READ;
    endif;
  case READ_DOWN_REP:
    assert outstanding_count > 0 "reply with no request outstanding";
    assert answer.chunk.message = outstanding[0] "reply does not match the oldest request";
    assert answer.chunk.index = expected_index "reply chunk out of order";
    assert answer.chunk.last = (expected_index = last_chunk(outstanding[0].kind))
      "reply length does not match its request";
    if answer.chunk.last then
      outstanding[0] := outstanding[1];
      undefine outstanding[1];
      outstanding_count := outstanding_count - 1;
      if outstanding_count = 0 then undefine outstanding[0]; endif;
      expected_index := 0;
    else
      expected_index := expected_index + 1;
    endif;
    down_step := DOWN_CLEAR;
  case CLEAR_VECTOR:
    if source_request.flag = DOWN_REP_MSG_RDY then
      down_step := DOWN_IDLE;
    else
      up_step := UP_REPLY;
    endif;
  case READ_UP_REQ:
    up_seen := answer.up;
    up_step := UP_CLEAR;
  case WRITE_UP_REP:
    up_step := UP_IDLE;
    undefine up_seen;
  case WRITE_ALLOCATION:
  case READ_PAYLOAD_STATUS:
    if allocation_step = ALLOCATION_WRITTEN & answer.updated then
      allocation_step := ALLOCATION_UPDATED;
    elsif allocation_step = ALLOCATION_ACT & answer.handled then
      allocation_step := ALLOCATION_IDLE;
    endif;
  case CLEAR_PAYLOAD_STATUS:
  endswitch;
  source_busy := false;
  undefine source_request;
end;

ruleset driven : boolean do
  startstate "reset"
  begin
    undefine source_request;
    undefine writing_message;
    undefine outstanding;
    undefine up_seen;
    undefine input_request;
    undefine output_frame;
    undefine down_req_message;
    undefine queue;
    undefine down_rep;
    undefine up_req;
    undefine up_rep;
    undefine allocation;
    undefine reply;

    interrupt_driven := driven;
    source_busy := false;
    writing := false;
    next_seq := 0;
    outstanding_count := 0;
    expected_index := 0;
    down_step := DOWN_IDLE;
    up_step := UP_IDLE;
    irq_seen := false;
    allocation_step := ALLOCATION_IDLE;
    for s : slot_t do expected[s] := 0; pending[s] := 0; active[s] := 0; endfor;

    pulse := false;
    input_valid := false;
    output_valid := false;

    down_req := BOX_EMPTY;
    queue_fill := 0;
    for f : flag_t do vector[f] := false; endfor;
    up_rep_full := false;
    allocation_queued := false;
    updated := false;
    handled := false;
    irq_ahead := 0;
    irq_command := false;
    executed := false;
    reply_due := false;

    act := ACT_NONE;

    core_waiting := false;
    core_id := 0;
  end;
end;

-- source: down requests
ruleset kind : kind_t do
  rule "source writes first part of a down request"
    !source_busy & !writing & outstanding_count < 2
  ==>
  var request : request_t;
  begin
    undefine request;
    request.op := WRITE_DOWN_REQ;
    request.message.kind := kind;
    request.message.seq := next_seq;
    request.last := false;
    issue(request);
  end;
end;

rule "source writes last part of a down request"
  !source_busy & writing
==>
var request : request_t;
begin
  undefine request;
  request.op := WRITE_DOWN_REQ;
  request.message := writing_message;
  request.last := true;
  issue(request);
end;

-- source: service vector
rule "source reads the service vector"
  !source_busy & (down_step = DOWN_IDLE | up_step = UP_IDLE)
  & (interrupt_driven -> irq_seen)
==>
var request : request_t;
begin
  undefine request;
  request.op := READ_VECTOR;
  irq_seen := false;
  issue(request);
end;

rule "source reads DOWN_REP"
  !source_busy & down_step = DOWN_READ
==>
var request : request_t;
begin
  undefine request;
  request.op := READ_DOWN_REP;
  issue(request);
end;

rule "source clears DOWN_REP_MSG_RDY"
  !source_busy & down_step = DOWN_CLEAR
==>
var request : request_t;
begin
  undefine request;
  request.op := CLEAR_VECTOR;
  request.flag := DOWN_REP_MSG_RDY;
  issue(request);
end;

rule "source reads UP_REQ"
  !source_busy & up_step = UP_READ
==>
var request : request_t;
begin
  undefine request;
  request.op := READ_UP_REQ;
  issue(request);
end;

rule "source clears UP_REQ_MSG_RDY"
  !source_busy & up_step = UP_CLEAR
==>
var request : request_t;
begin
  undefine request;
  request.op := CLEAR_VECTOR;
  request.flag := UP_REQ_MSG_RDY;
  issue(request);
end;

rule "source writes UP_REP"
  !source_busy & up_step = UP_REPLY
==>
var request : request_t;
begin
  undefine request;
  request.op := WRITE_UP_REP;
  request.up := up_seen;
  issue(request);
end;

-- source: payload allocation
ruleset channel : 1..CHANNELS; start : slot_t; count : size_t do
  rule "source writes the payload allocation registers"
    ALLOCATIONS & !source_busy & start + count <= SLOTS + 1
    & (allocation_step = ALLOCATION_IDLE | allocation_step = ALLOCATION_UPDATED)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.op := WRITE_ALLOCATION;
    request.channel := channel;
    request.start := start;
    request.count := count;
    issue(request);
    expected := apply(expected, channel, start, count);
    allocation_step := ALLOCATION_WRITTEN;
  end;
end;

rule "source reads the payload table status"
  !source_busy
  & (allocation_step = ALLOCATION_WRITTEN | allocation_step = ALLOCATION_ACT)
==>
var request : request_t;
begin
  undefine request;
  request.op := READ_PAYLOAD_STATUS;
  issue(request);
end;

rule "source clears PAYLOAD_TABLE_UPDATED"
  ALLOCATIONS & !source_busy
  & (allocation_step = ALLOCATION_IDLE | allocation_step = ALLOCATION_UPDATED)
==>
var request : request_t;
begin
  undefine request;
  request.op := CLEAR_PAYLOAD_STATUS;
  issue(request);
end;

rule "source sends the ACT sequence"
  allocation_step = ALLOCATION_UPDATED & act = ACT_NONE
==>
begin
  act := ACT_SENT;
  allocation_step := ALLOCATION_ACT;
end;

-- sideband pairs
-- a lost input frame only delays its request, so only output frames are lost
rule "output frame lost"
  LOSS & output_valid
==>
begin
  output_valid := false;
  undefine output_frame;
end;

rule "front end takes an output frame"
  output_valid
==>
var frame : frame_t;
begin
  frame := output_frame;
  output_valid := false;
  undefine output_frame;
  if !isundefined(frame.irq) then
    if frame.irq != 0 then
      if !BUG_IRQ_COMMAND then irq_ahead := (irq_ahead + IRQ_MODULUS - frame.irq) % IRQ_MODULUS; endif;
      pulse := true;
    endif;
  endif;
  if frame.aux then
    assert source_busy "AUX reply with no request";
    executed := false;
    undefine reply;
    complete(frame.reply);
  endif;
end;

-- repeat after a time-out, once nothing of the transaction is in flight
rule "front end repeats an AUX request"
  source_busy & !input_valid & !reply_due & !(output_valid & output_frame.aux)
==>
begin
  input_valid := true;
  input_request := source_request;
end;

rule "HPD rises at the end of an IRQ_HPD pulse"
  pulse
==>
begin
  pulse := false;
  if interrupt_driven then irq_seen := true; endif;
end;

-- sideband engine
rule "engine takes an AUX request"
  input_valid
==>
begin
  if !executed | BUG_NO_TOGGLE
     | (BUG_REPEAT_CLEAR & input_request.op = CLEAR_VECTOR) then
    execute(input_request);
    executed := true;
  endif;
  reply_due := true;
  input_valid := false;
  undefine input_request;
end;

rule "engine assembles a down request from DOWN_REQ"
  down_req = BOX_FULL
==>
begin
  assert queue_fill < DEPTH "no room for a down request";
  queue[queue_fill].message := down_req_message;
  queue[queue_fill].answered := false;
  queue_fill := queue_fill + 1;
  down_req := BOX_EMPTY;
  undefine down_req_message;
end;

ruleset i : index_t do
  rule "engine answers a down request"
    i < queue_fill & !queue[i].answered & (i = 0 | queue[i - 1].answered)
    & (i < 2 | BUG_NO_HOLD)
  ==>
  begin
    queue[i].answered := true;
    queue[i].index := 0;
    if BUG_NO_HOLD then post(i); endif;
  end;
end;

rule "engine posts a reply chunk in DOWN_REP"
  queue_fill > 0 & queue[0].answered & !vector[DOWN_REP_MSG_RDY]
==>
begin
  post(0);
end;

rule "engine writes the pending table"
  allocation_queued
==>
begin
  pending := apply(pending, allocation.channel, allocation.start, allocation.count);
  updated := true;
  allocation_queued := false;
  undefine allocation;
end;

rule "engine sends an AUX reply"
  reply_due & (down_req != BOX_FULL | BUG_EARLY_ACK) & !output_valid
==>
begin
  output_valid := true;
  undefine output_frame;
  output_frame.aux := true;
  if !BUG_IRQ_COMMAND then output_frame.irq := irq_ahead; endif;
  output_frame.reply := reply;
  reply_due := false;
end;

-- a status frame that carries no new count changes nothing, so only the others are sent;
-- the idle interval can end while a reply is due, so one may go ahead of the reply
rule "engine sends a status frame"
  !output_valid & (BUG_IRQ_COMMAND ? irq_command : irq_ahead != 0)
==>
begin
  output_valid := true;
  undefine output_frame;
  output_frame.aux := false;
  if BUG_IRQ_COMMAND then
    output_frame.irq := 1;
    irq_command := false;
  else
    output_frame.irq := irq_ahead;
  endif;
end;

-- transport demux, one MTP boundary
rule "MTP starts"
  act != ACT_NONE
==>
begin
  if act = ACT_SENT then
    act := ACT_MARKED;
  else
    active := pending;
    assert active = expected "active table differs from the table written before the ACT";
    handled := true;
    act := ACT_NONE;
  endif;
end;

-- control core
rule "control core writes an up request"
  UP_REQUESTS & !core_waiting
==>
begin
  assert !vector[UP_REQ_MSG_RDY] "UP_REQ written while the source owns it";
  up_req := core_id;
  vector[UP_REQ_MSG_RDY] := true;
  announce();
  core_waiting := true;
end;

rule "control core takes UP_REP"
  up_rep_full
==>
begin
  assert core_waiting & up_rep = core_id "UP_REP does not match the up request";
  up_rep_full := false;
  undefine up_rep;
  core_waiting := false;
  core_id := 1 - core_id;
end;

liveness "every request is answered and every ACT handled"
  !PROGRESS | outstanding_count = 0 & !writing & down_step = DOWN_IDLE
  & !core_waiting & up_step = UP_IDLE
  & allocation_step = ALLOCATION_IDLE & act = ACT_NONE;

cover "second reply held while DOWN_REP is unread"
  vector[DOWN_REP_MSG_RDY] & queue_fill >= 2 & queue[1].answered;

cover "three down requests in the engine"
  queue_fill = 3;

cover "AUX reply lost after the request was executed"
  source_busy & executed & !input_valid & !reply_due & !output_valid;

cover "reply and up request announced in one frame gap"
  !UP_REQUESTS | irq_ahead = 2;

cover "switch to a changed table"
  !ALLOCATIONS | (act = ACT_MARKED & pending != active);
