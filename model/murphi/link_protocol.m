-- one connection of one link: the engine's link slice against the device

const
  SEQ_COUNT: 4;
  MAX_SEGMENT: 2;
  MAX_CREDIT: 2;
  SEND_WORDS: 3;
  DEVICE_WORDS: 3;
  DEVICE_BUFFER: 2;
  WINDOW_WORDS: 2;
  CHANNEL_DEPTH: 2;

type
  seq_t: 0..SEQ_COUNT-1;
  length_t: 0..MAX_SEGMENT;
  credit_t: 0..MAX_CREDIT;
  send_count_t: 0..SEND_WORDS;
  device_count_t: 0..DEVICE_WORDS;
  device_tag_t: 0..DEVICE_WORDS-1;
  window_count_t: 0..WINDOW_WORDS;
  channel_count_t: 0..CHANNEL_DEPTH;

  word_t: record
    first: boolean;
    last: boolean;
    seq: seq_t;
    length: length_t;
    credit: credit_t;
    tag: device_count_t;
  end;

  channel_t: record
    count: channel_count_t;
    word: array [0..CHANNEL_DEPTH-1] of word_t;
  end;

  entry_t: record
    valid: boolean;
    words: send_count_t;
    segment: length_t;
  end;

  power_t: enum {POWER_ON, DRAIN_SENDS, CLOSE_RX, DRAIN_RX, ABORTING, ISOLATED};

var
  -- host of the engine
  host_sent: send_count_t;
  host_posted: device_count_t;
  lookup_stage: entry_t;
  push_stage: entry_t;
  queue: entry_t;

  -- link_tx: the entry being cut into segments, and the reserved segment
  tx_entry: entry_t;
  tx_reading: boolean;
  reserved: boolean;
  reserved_words: length_t;
  reserved_seq: seq_t;
  reserved_credit: credit_t;
  tx_port_left: length_t;
  tx_port_busy: boolean;
  send_tag: send_count_t;
  aborted_words: send_count_t;

  -- context of the connection
  tx_seq: seq_t;
  tx_credit: credit_t;
  rx_seq: seq_t;
  owed: credit_t;
  remaining: credit_t;
  buffer_open: boolean;

  -- link_rx, rx_window and rx_drain
  rx_in_segment: boolean;
  rx_left: length_t;
  rx_closed: boolean;
  window: array [0..WINDOW_WORDS-1] of device_tag_t;
  window_count: window_count_t;
  accepted_words: device_count_t;
  drained_words: device_count_t;

  -- power_ctrl
  power: power_t;
  may_power_down: boolean;
  may_stall: boolean;
  device_stalled: boolean;
  timed_out: boolean;

  -- the two directions of the link, each a word queue through the UniPro stacks
  to_device: channel_t;
  to_engine: channel_t;

  -- the device
  device_rx_seq: seq_t;
  device_rx_in_segment: boolean;
  device_rx_left: length_t;
  device_received: send_count_t;
  device_unconsumed: credit_t;
  device_owed: credit_t;
  device_granted: credit_t;
  device_tx_seq: seq_t;
  device_tx_credit: credit_t;
  device_sent: device_count_t;
  device_port_left: length_t;
  device_port_busy: boolean;

-- channel helpers

procedure push_word(var c: channel_t; w: word_t);
begin
  assert c.count < CHANNEL_DEPTH "push into a full channel";
  c.word[c.count] := w;
  c.count := c.count + 1;
end;

procedure pop_word(var c: channel_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    c.word[i] := c.word[i+1];
  end;
  undefine c.word[CHANNEL_DEPTH-1];
  c.count := c.count - 1;
end;

function header(s: seq_t; n: length_t; cr: credit_t): word_t;
var w: word_t;
begin
  undefine w;
  w.first := true;
  w.last := (n = 0);
  w.seq := s;
  w.length := n;
  w.credit := cr;
  return w;
end;

function payload(t: device_count_t; is_last: boolean): word_t;
var w: word_t;
begin
  undefine w;
  w.first := false;
  w.last := is_last;
  w.tag := t;
  return w;
end;

function credit_header(cr: credit_t): word_t;
var w: word_t;
begin
  undefine w;
  w.first := true;
  w.last := true;
  w.length := 0;
  w.credit := cr;
  return w;
end;

function min_length(a: send_count_t; b: length_t): length_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function add_credit(a: credit_t; b: credit_t): credit_t;
begin
  assert a + b <= MAX_CREDIT "credit count overflows the model";
  return a + b;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- an entry before its lookup has no link yet and is refused at the lookup
-- once the link is off, so only the later stages count
function sends_idle(): boolean;
begin
  return !push_stage.valid & !queue.valid &
         !tx_entry.valid & !tx_reading & !reserved & !tx_port_busy;
end;

-- credit in a channel, and words announced by data headers in a channel
function channel_credit(c: channel_t): 0..2*MAX_CREDIT;
var sum: 0..2*MAX_CREDIT;
begin
  sum := 0;
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < c.count then
      if c.word[i].first then
        sum := sum + c.word[i].credit;
      end;
    end;
  end;
  return sum;
end;

function channel_lengths(c: channel_t): 0..2*MAX_SEGMENT;
var sum: 0..2*MAX_SEGMENT;
begin
  sum := 0;
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < c.count then
      if c.word[i].first then
        sum := sum + c.word[i].length;
      end;
    end;
  end;
  return sum;
end;

function channel_headers(c: channel_t): channel_count_t;
var sum: channel_count_t;
begin
  sum := 0;
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < c.count then
      if c.word[i].first & c.word[i].length > 0 then
        sum := sum + 1;
      end;
    end;
  end;
  return sum;
end;

-- sequence numbers start at 3 and 2, so both directions wrap
ruleset power_down_allowed: boolean; stall_allowed: boolean do
startstate "connection configured"
  host_sent := 0;
  host_posted := 0;
  clear_entry(lookup_stage);
  clear_entry(push_stage);
  clear_entry(queue);
  clear_entry(tx_entry);
  tx_reading := false;
  reserved := false;
  undefine reserved_words;
  undefine reserved_seq;
  undefine reserved_credit;
  tx_port_left := 0;
  tx_port_busy := false;
  send_tag := 0;
  aborted_words := 0;

  tx_seq := 3;
  tx_credit := 0;
  rx_seq := 2;
  owed := 0;
  remaining := 0;
  buffer_open := false;

  rx_in_segment := false;
  rx_left := 0;
  rx_closed := false;
  undefine window;
  window_count := 0;
  accepted_words := 0;
  drained_words := 0;

  power := POWER_ON;
  may_power_down := power_down_allowed;
  may_stall := power_down_allowed & stall_allowed;
  device_stalled := false;
  timed_out := false;

  undefine to_device;
  to_device.count := 0;
  undefine to_engine;
  to_engine.count := 0;

  device_rx_seq := 3;
  device_rx_in_segment := false;
  device_rx_left := 0;
  device_received := 0;
  device_unconsumed := 0;
  device_owed := DEVICE_BUFFER;
  device_granted := 0;
  device_tx_seq := 2;
  device_tx_credit := 0;
  device_sent := 0;
  device_port_left := 0;
  device_port_busy := false;
end;
end;

-- host: send entries, accepted at any time, looked up, pushed

ruleset words: 1..SEND_WORDS; segment: 1..MAX_SEGMENT do
rule "host offers a send entry"
  !lookup_stage.valid & host_sent + words <= SEND_WORDS
==>
begin
  lookup_stage.valid := true;
  lookup_stage.words := words;
  lookup_stage.segment := segment;
  host_sent := host_sent + words;
end;
end;

rule "lookup"
  lookup_stage.valid & !push_stage.valid
==>
begin
  if power = POWER_ON then
    push_stage := lookup_stage;
  else
    -- refused with LINK_OFF: the host gets these words back
    host_sent := host_sent - lookup_stage.words;
  end;
  clear_entry(lookup_stage);
end;

rule "push to the link queue"
  push_stage.valid & !queue.valid
==>
begin
  queue := push_stage;
  clear_entry(push_stage);
end;

-- host: one receive buffer at a time, posted through the context port

ruleset length: 1..MAX_CREDIT do
rule "host posts a receive buffer"
  !buffer_open & host_posted < DEVICE_WORDS & owed + length <= MAX_CREDIT
==>
begin
  buffer_open := true;
  remaining := length;
  owed := owed + length;
  if host_posted + length > DEVICE_WORDS then
    host_posted := DEVICE_WORDS;
  else
    host_posted := host_posted + length;
  end;
end;
end;

-- link_tx

rule "link_tx takes an entry and starts its read"
  !tx_entry.valid & queue.valid
==>
begin
  tx_entry := queue;
  clear_entry(queue);
  tx_reading := true;
end;

rule "read data arrives"
  tx_reading
==>
begin
  tx_reading := false;
end;

-- context operation for the next segment: sequence number and credit
-- reserved together, owed credit taken out unless power-down holds it
rule "segment context operation"
  tx_entry.valid & !reserved &
  tx_credit >= min_length(tx_entry.words, tx_entry.segment)
==>
var n: length_t;
begin
  n := min_length(tx_entry.words, tx_entry.segment);
  reserved := true;
  reserved_words := n;
  reserved_seq := tx_seq;
  tx_seq := (tx_seq + 1) % SEQ_COUNT;
  tx_credit := tx_credit - n;
  if power = POWER_ON then
    reserved_credit := owed;
    owed := 0;
  else
    reserved_credit := 0;
  end;
  tx_entry.words := tx_entry.words - n;
  if tx_entry.words = 0 then
    clear_entry(tx_entry);
  end;
end;

-- the header leaves once every beat of the segment has arrived
rule "segment header"
  reserved & !tx_reading & !tx_port_busy & to_device.count < CHANNEL_DEPTH
==>
begin
  push_word(to_device, header(reserved_seq, reserved_words, reserved_credit));
  tx_port_busy := true;
  tx_port_left := reserved_words;
  reserved := false;
  undefine reserved_words;
  undefine reserved_seq;
  undefine reserved_credit;
end;

rule "segment payload word"
  tx_port_busy & tx_port_left > 0 & to_device.count < CHANNEL_DEPTH
==>
begin
  push_word(to_device, payload(send_tag, tx_port_left = 1));
  send_tag := send_tag + 1;
  tx_port_left := tx_port_left - 1;
  if tx_port_left = 0 then
    tx_port_busy := false;
  end;
end;

-- a credit-only segment goes out when owed credit waits and no reserved
-- segment is ready for the port; power-down stops them
rule "credit-only segment"
  power = POWER_ON & owed > 0 & !tx_port_busy &
  !(reserved & !tx_reading) & to_device.count < CHANNEL_DEPTH
==>
begin
  push_word(to_device, credit_header(owed));
  owed := 0;
end;

-- link_rx: the header asks the context, payload goes to the window

rule "link_rx takes a header"
  !rx_closed & !rx_in_segment & to_engine.count > 0
==>
var w: word_t;
begin
  w := to_engine.word[0];
  pop_word(to_engine);
  assert w.first "payload word where a header was expected";
  if w.length = 0 then
    assert w.last "credit-only segment without last";
    tx_credit := add_credit(tx_credit, w.credit);
  else
    assert !w.last "data header with last";
    assert w.seq = rx_seq "sequence error on a correct link";
    assert buffer_open & w.length + owed <= remaining "credit error on a correct link";
    rx_seq := (rx_seq + 1) % SEQ_COUNT;
    remaining := remaining - w.length;
    if remaining = 0 then
      buffer_open := false;
    end;
    tx_credit := add_credit(tx_credit, w.credit);
    rx_in_segment := true;
    rx_left := w.length;
  end;
end;

rule "link_rx takes a payload word"
  !rx_closed & rx_in_segment & to_engine.count > 0 & window_count < WINDOW_WORDS
==>
var w: word_t;
begin
  w := to_engine.word[0];
  pop_word(to_engine);
  assert !w.first "header inside a segment";
  assert w.last = (rx_left = 1) "last on the wrong word";
  window[window_count] := w.tag;
  window_count := window_count + 1;
  accepted_words := accepted_words + 1;
  rx_left := rx_left - 1;
  if rx_left = 0 then
    rx_in_segment := false;
  end;
end;

rule "drain writes the oldest word"
  window_count > 0
==>
begin
  assert window[0] = drained_words "drain out of order";
  drained_words := drained_words + 1;
  for i := 0 to WINDOW_WORDS-2 do
    if i + 1 < window_count then
      window[i] := window[i+1];
    else
      undefine window[i];
    end;
  end;
  undefine window[WINDOW_WORDS-1];
  window_count := window_count - 1;
end;

-- power_ctrl: drain-then-isolate

rule "power-down starts"
  power = POWER_ON & may_power_down
==>
begin
  power := DRAIN_SENDS;
end;

rule "queued sends done"
  power = DRAIN_SENDS & sends_idle()
==>
begin
  power := CLOSE_RX;
end;

-- rx_ready falls only between segments
rule "rx closes at a segment boundary"
  power = CLOSE_RX & !rx_in_segment
==>
begin
  rx_closed := true;
  power := DRAIN_RX;
end;

rule "isolate"
  power = DRAIN_RX & window_count = 0
==>
begin
  assert rx_closed & !rx_in_segment "isolation cuts a received segment";
  assert !tx_port_busy "isolation cuts a sent segment";
  assert drained_words = accepted_words "accepted words lost";
  if !device_stalled then
    assert aborted_words = 0 &
           send_tag + (lookup_stage.valid ? lookup_stage.words : 0) = host_sent "accepted send left behind";
  end;
  power := ISOLATED;
end;

rule "device stops returning credit"
  may_stall & power != POWER_ON & power != ABORTING & power != ISOLATED & !device_stalled
==>
begin
  device_stalled := true;
end;

-- timeout: every send is aborted, a segment on the port is cut, rx_ready
-- closes at once and the window is given up; only the reads are waited for
rule "drain timeout"
  device_stalled & (power = DRAIN_SENDS | power = CLOSE_RX | power = DRAIN_RX)
==>
begin
  if push_stage.valid then
    aborted_words := aborted_words + push_stage.words;
    clear_entry(push_stage);
  end;
  if queue.valid then
    aborted_words := aborted_words + queue.words;
    clear_entry(queue);
  end;
  if tx_entry.valid then
    aborted_words := aborted_words + tx_entry.words;
    clear_entry(tx_entry);
  end;
  if reserved then
    aborted_words := aborted_words + reserved_words;
    reserved := false;
    undefine reserved_words;
    undefine reserved_seq;
    undefine reserved_credit;
  end;
  tx_port_busy := false;
  tx_port_left := 0;
  rx_closed := true;
  timed_out := true;
  power := ABORTING;
end;

rule "abort done"
  power = ABORTING & !tx_reading
==>
begin
  undefine window;
  window_count := 0;
  power := ISOLATED;
end;

-- the device, a peer that keeps the same rules

rule "device takes a header"
  !device_rx_in_segment & to_device.count > 0
==>
var w: word_t;
begin
  w := to_device.word[0];
  pop_word(to_device);
  assert w.first "device: payload word where a header was expected";
  if w.length = 0 then
    assert w.last "device: credit-only segment without last";
  else
    assert !w.last "device: data header with last";
    assert w.seq = device_rx_seq "device: sequence error";
    assert w.length <= device_granted "device: segment beyond its credit";
    device_rx_seq := (device_rx_seq + 1) % SEQ_COUNT;
    device_granted := device_granted - w.length;
    device_rx_in_segment := true;
    device_rx_left := w.length;
  end;
  device_tx_credit := add_credit(device_tx_credit, w.credit);
end;

rule "device takes a payload word"
  device_rx_in_segment & to_device.count > 0
==>
var w: word_t;
begin
  w := to_device.word[0];
  pop_word(to_device);
  assert !w.first "device: header inside a segment";
  assert w.last = (device_rx_left = 1) "device: last on the wrong word";
  assert w.tag = device_received "device: word lost, repeated or out of order";
  device_received := device_received + 1;
  device_unconsumed := device_unconsumed + 1;
  device_rx_left := device_rx_left - 1;
  if device_rx_left = 0 then
    device_rx_in_segment := false;
  end;
end;

rule "device consumes a word"
  device_unconsumed > 0 & !device_stalled
==>
begin
  device_unconsumed := device_unconsumed - 1;
  device_owed := device_owed + 1;
end;

ruleset n: 1..MAX_SEGMENT do
rule "device sends a data header"
  !device_port_busy & device_sent + n <= DEVICE_WORDS & device_tx_credit >= n &
  to_engine.count < CHANNEL_DEPTH
==>
begin
  push_word(to_engine, header(device_tx_seq, n, device_owed));
  device_granted := add_credit(device_granted, device_owed);
  device_owed := 0;
  device_tx_seq := (device_tx_seq + 1) % SEQ_COUNT;
  device_tx_credit := device_tx_credit - n;
  device_port_busy := true;
  device_port_left := n;
end;
end;

rule "device sends a payload word"
  device_port_busy & to_engine.count < CHANNEL_DEPTH
==>
begin
  push_word(to_engine, payload(device_sent, device_port_left = 1));
  device_sent := device_sent + 1;
  device_port_left := device_port_left - 1;
  if device_port_left = 0 then
    device_port_busy := false;
  end;
end;

rule "device sends a credit-only segment"
  !device_port_busy & device_owed > 0 & to_engine.count < CHANNEL_DEPTH
==>
begin
  push_word(to_engine, credit_header(device_owed));
  device_granted := add_credit(device_granted, device_owed);
  device_owed := 0;
end;

-- checks

invariant "send credit matches the device's grants"
  !timed_out ->
  device_granted = tx_credit + channel_credit(to_engine) + channel_lengths(to_device) +
                   (reserved ? reserved_words : 0);

invariant "device credit matches the engine's grants"
  !timed_out ->
  remaining - owed = device_tx_credit + channel_credit(to_device) + channel_lengths(to_engine) +
                     (reserved ? reserved_credit : 0);

invariant "sequence numbers agree"
  !timed_out ->
  (tx_seq = (device_rx_seq + channel_headers(to_device) + (reserved ? 1 : 0)) % SEQ_COUNT &
   device_tx_seq = (rx_seq + channel_headers(to_engine)) % SEQ_COUNT);

invariant "no read outstanding while isolated"
  power = ISOLATED -> !tx_reading;

liveness "the exchange ends"
  (!may_power_down & send_tag = SEND_WORDS & device_received = SEND_WORDS &
   drained_words = DEVICE_WORDS) |
  (may_power_down & power = ISOLATED);
