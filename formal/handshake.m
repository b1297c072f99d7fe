-- ============================================================================
-- handshake.m
-- APB-to-core request handshake across both resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ADDRESSES        : 2;
  TRANSFERS        : 3;
  RESETS           : 2;
  QUIET_CYCLES     : 8;
  CORE_LATENCY     : 4;
  RESPONSE_BOUND   : 24;

  -- A 40 ns pclk period holds three or four 12.5 ns clk edges.
  CLK_PER_PCLK_MIN : 3;
  CLK_PER_PCLK_MAX : 4;

type
  address_t    : scalarset(ADDRESSES);
  data_t       : 0..1;
  tag_t        : 0..TRANSFERS;
  reset_sync_t : 0..2;
  apb_state_t  : enum { APB_IDLE, APB_REQUEST, APB_RESPONSE };
  core_state_t : enum { CORE_IDLE, CORE_BUSY, CORE_ACK };

  -- tag and tag_address are ghost fields
  request_t : record
    address     : address_t;
    write       : boolean;
    data        : data_t;
    tag         : tag_t;
    tag_address : address_t;
  end;

  -- expected is a ghost field, and tag 0 marks an error made on the APB side
  response_t : record
    data     : data_t;
    slverr   : boolean;
    tag      : tag_t;
    expected : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- clocks and resets
  clk_edges         : 0..CLK_PER_PCLK_MAX;
  apb_reset_pin     : boolean;
  apb_reset_sync    : reset_sync_t;
  apb_resets_left   : 0..RESETS;
  core_reset_pin    : boolean;
  core_reset_sync   : reset_sync_t;
  core_resets_left  : 0..RESETS;

  -- APB master
  transfer_open     : boolean;
  transfer          : request_t;
  transfers_issued  : 0..TRANSFERS;

  -- pclk domain
  apb_state         : apb_state_t;
  req               : boolean;
  fields            : request_t;
  capture           : response_t;
  ack_sync          : array [1..2] of boolean;
  flag              : boolean;
  flag_sync         : array [1..2] of boolean;
  flag_pending      : boolean;
  quiet             : 0..QUIET_CYCLES;

  -- clk domain
  req_sync          : array [1..2] of boolean;
  req_previous      : boolean;
  core_state        : core_state_t;
  core_wait         : 0..CORE_LATENCY-1;
  latched           : request_t;
  ack               : boolean;
  response          : response_t;
  memory            : array [address_t] of data_t;

  -- A crossing input that changed inside the sampling window of the next
  -- receiving edge may be taken as either value by the first flop.
  req_changed       : boolean;
  ack_changed       : boolean;
  ack_reset_changed : boolean;
  flag_changed      : boolean;

  -- ghost state, req_stale marks a req raised before the last core reset
  -- ended and response_wait counts pclk edges since the later of the
  -- transfer start and the last reset event
  last_served       : tag_t;
  req_stale         : boolean;
  response_wait     : 0..RESPONSE_BOUND;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function apb_in_reset() : boolean;
begin
  return apb_reset_pin | apb_reset_sync < 2;
end;

function core_in_reset() : boolean;
begin
  return core_reset_pin | core_reset_sync < 2;
end;

procedure set_req(value : boolean);
begin
  if req != value then
    req_changed := true;
  endif;
  req := value;
end;

procedure set_ack(value : boolean);
begin
  if ack != value then
    ack_changed := true;
  endif;
  ack := value;
end;

procedure end_with_error();
begin
  capture.slverr := true;
  capture.tag := 0;
  undefine capture.data;
  undefine capture.expected;
  apb_state := APB_RESPONSE;
end;

-- ----------------------------------------------------------------------------
-- pclk domain
-- ----------------------------------------------------------------------------

procedure complete_transfer();
begin
  assert transfer_open "completion with no open transfer";
  if capture.tag != 0 then
    assert capture.tag = transfer.tag "response of another transfer completes this one";
    if !transfer.write & !capture.slverr then
      assert !isundefined(capture.expected) "read completes with a response that holds no read data";
      assert capture.data = capture.expected "read returns data other than the addressed word";
    endif;
  else
    assert capture.slverr "APB-side completion without error";
  endif;

  transfer_open := false;
  undefine transfer;
  undefine capture;
  apb_state := APB_IDLE;
end;

procedure launch_request();
begin
  fields := transfer;
  req_stale := core_in_reset();
  set_req(true);
  apb_state := APB_REQUEST;
end;

procedure apb_edge(flag_seen : boolean; ack_seen : boolean);
begin
  -- transfer state
  switch apb_state
  case APB_RESPONSE:
    complete_transfer();
  case APB_REQUEST:
    if flag_seen then
      set_req(false);
      end_with_error();
    elsif ack_seen then
      capture := response;
      set_req(false);
      apb_state := APB_RESPONSE;
    endif;
  case APB_IDLE:
    if transfer_open then
      if flag_seen then
        end_with_error();
      elsif !flag_pending & quiet = 0 & !ack_seen then
        launch_request();
      endif;
    endif;
  endswitch;

  -- recovery from a core reset
  if flag_seen then
    flag_pending := true;
  elsif flag_pending then
    flag_pending := false;
    quiet := QUIET_CYCLES;
  elsif quiet > 0 then
    quiet := quiet - 1;
  endif;
end;

ruleset ack_pick : boolean; flag_pick : boolean do
  rule "pclk edge"
    clk_edges >= CLK_PER_PCLK_MIN
    & (ack_changed | ack_reset_changed | !ack_pick)
    & ((flag_changed & core_reset_pin) | !flag_pick)
  ==>
  var
    flag_seen : boolean;
    ack_seen  : boolean;
  begin
    clk_edges := 0;

    -- Core reset flag and its synchronizer, not cleared by an APB reset. A
    -- flag set just before this edge may be missed once, and is then taken
    -- at the next edge because rst_n is still low.
    flag_seen := flag_sync[2];
    flag_sync[2] := flag_sync[1];
    if flag_changed & core_reset_pin then
      flag_sync[1] := flag_pick;
    else
      flag_sync[1] := flag;
    endif;
    flag := core_reset_pin;
    flag_changed := false;

    -- acknowledge synchronizer, set by an APB reset
    ack_seen := ack_sync[2];
    if apb_in_reset() then
      ack_sync[1] := true;
      ack_sync[2] := true;
    else
      ack_sync[2] := ack_sync[1];
      if ack_changed | ack_reset_changed then
        ack_sync[1] := ack_pick;
      else
        ack_sync[1] := ack;
      endif;
    endif;
    ack_changed := false;
    ack_reset_changed := false;

    -- response time after both resets
    if transfer_open & !apb_reset_pin & !core_reset_pin then
      assert response_wait < RESPONSE_BOUND "transfer exceeds its response bound";
      response_wait := response_wait + 1;
    endif;

    -- APB side
    if apb_reset_pin then
      apb_reset_sync := 0;
    elsif apb_reset_sync < 2 then
      apb_reset_sync := apb_reset_sync + 1;
    else
      apb_edge(flag_seen, ack_seen);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- clk domain
-- ----------------------------------------------------------------------------

procedure serve_request(reject : boolean);
begin
  assert latched.tag > last_served "request served twice or out of order";
  assert latched.address = latched.tag_address "request fields changed while the core samples them";
  last_served := latched.tag;

  response.tag := latched.tag;
  if reject then
    response.slverr := true;
    undefine response.data;
    undefine response.expected;
  elsif latched.write then
    memory[latched.address] := latched.data;
    response.slverr := false;
    undefine response.data;
    undefine response.expected;
  else
    response.data     := memory[latched.address];
    response.expected := memory[latched.tag_address];
    response.slverr   := false;
  endif;

  set_ack(true);
  core_state := CORE_ACK;
  undefine latched;
  undefine core_wait;
end;

ruleset req_pick : boolean; serve_early : boolean; reject : boolean do
  rule "clk edge"
    clk_edges < CLK_PER_PCLK_MAX
    & (req_changed | !req_pick)
    & ((core_state = CORE_BUSY & core_wait < CORE_LATENCY - 1) | !serve_early)
    & (core_state = CORE_BUSY | !reject)
  ==>
  var
    req_seen : boolean;
    rise     : boolean;
  begin
    clk_edges := clk_edges + 1;

    -- An ack change one clk period before a pclk edge is outside that
    -- edge's sampling window, so only the last clk edge counts.
    ack_changed := false;

    if core_reset_pin then
      core_reset_sync := 0;
    elsif core_reset_sync < 2 then
      core_reset_sync := core_reset_sync + 1;
    else
      -- request synchronizer and edge detect
      req_seen := req_sync[2];
      rise := req_sync[2] & !req_previous;
      req_previous := req_sync[2];
      req_sync[2] := req_sync[1];
      if req_changed then
        req_sync[1] := req_pick;
      else
        req_sync[1] := req;
      endif;

      -- core side of the handshake
      switch core_state
      case CORE_IDLE:
        if rise then
          assert !req_stale "core accepts a request raised before its reset ended";
          latched := fields;
          core_wait := 0;
          core_state := CORE_BUSY;
        endif;
      case CORE_BUSY:
        assert !rise "request edge while a request is in service";
        if serve_early | core_wait = CORE_LATENCY - 1 then
          serve_request(reject);
        else
          core_wait := core_wait + 1;
        endif;
      case CORE_ACK:
        assert !rise "request edge while acknowledge is high";
        if !req_seen then
          set_ack(false);
          core_state := CORE_IDLE;
        endif;
      endswitch;
    endif;
    req_changed := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- APB master
-- ----------------------------------------------------------------------------

ruleset address : address_t; write : boolean; data : data_t do
  rule "APB transfer starts"
    !transfer_open & !apb_reset_pin & transfers_issued < TRANSFERS
    & (write | data = 0)
  ==>
  begin
    transfers_issued := transfers_issued + 1;
    transfer.address := address;
    transfer.write := write;
    if write then
      transfer.data := data;
    else
      undefine transfer.data;
    endif;
    transfer.tag := transfers_issued;
    transfer.tag_address := address;
    transfer_open := true;
    response_wait := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "APB reset asserts"
  !apb_reset_pin & apb_resets_left > 0
==>
begin
  apb_resets_left := apb_resets_left - 1;
  apb_reset_pin := true;
  apb_reset_sync := 0;

  -- request fields, flag and flag synchronizer have no APB reset
  set_req(false);
  apb_state := APB_IDLE;
  undefine capture;
  ack_sync[1] := true;
  ack_sync[2] := true;
  flag_pending := false;
  quiet := QUIET_CYCLES;

  -- the master is reset with the bus and drops its transfer
  transfer_open := false;
  undefine transfer;
  response_wait := 0;
end;

rule "APB reset releases"
  apb_reset_pin
==>
begin
  apb_reset_pin := false;
end;

rule "core reset asserts"
  !core_reset_pin & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset_pin := true;
  core_reset_sync := 0;

  -- response registers and memory have no reset
  if ack then
    ack_reset_changed := true;
  endif;
  ack := false;
  core_state := CORE_IDLE;
  undefine latched;
  undefine core_wait;
  req_sync[1] := true;
  req_sync[2] := true;
  req_previous := true;

  if !flag then
    flag_changed := true;
  endif;
  flag := true;

  req_stale := true;
  response_wait := 0;
end;

rule "core reset releases"
  core_reset_pin
==>
begin
  core_reset_pin := false;
  response_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Power-on
-- ----------------------------------------------------------------------------

-- Both resets start asserted, and rst_n has been low long enough for the
-- flag to reach the APB side.
startstate "power-on"
begin
  clk_edges := 0;
  apb_reset_pin := true;
  apb_reset_sync := 0;
  apb_resets_left := RESETS;
  core_reset_pin := true;
  core_reset_sync := 0;
  core_resets_left := RESETS;

  transfer_open := false;
  undefine transfer;
  transfers_issued := 0;

  apb_state := APB_IDLE;
  req := false;
  undefine fields;
  undefine capture;
  ack_sync[1] := true;
  ack_sync[2] := true;
  flag := true;
  flag_sync[1] := true;
  flag_sync[2] := true;
  flag_pending := false;
  quiet := 0;

  req_sync[1] := true;
  req_sync[2] := true;
  req_previous := true;
  core_state := CORE_IDLE;
  undefine core_wait;
  undefine latched;
  ack := false;
  undefine response;
  for a : address_t do
    memory[a] := 0;
  endfor;

  req_changed := false;
  ack_changed := false;
  ack_reset_changed := false;
  flag_changed := false;

  last_served := 0;
  req_stale := false;
  response_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "req is high only while a request is open"
  req = (apb_state = APB_REQUEST);

invariant "ack is high only while the core acknowledges"
  ack = (core_state = CORE_ACK);

liveness "every open transfer completes"
  !transfer_open;

-- ----------------------------------------------------------------------------
-- Cases that must be reached
-- ----------------------------------------------------------------------------

cover "transfer ends at once while the flag is seen"
  apb_state = APB_RESPONSE & capture.tag = 0
  & (isundefined(fields.tag) | fields.tag != transfer.tag);

cover "flag ends a transfer after its request is raised"
  apb_state = APB_RESPONSE & capture.tag = 0
  & !isundefined(fields.tag) & fields.tag = transfer.tag;

cover "core serves a request that the APB side has ended"
  core_state = CORE_BUSY & apb_state != APB_REQUEST & !apb_in_reset();

cover "late acknowledge arrives during the quiet period"
  ack_sync[2] & quiet > 0 & apb_state = APB_IDLE;

cover "core reset while the APB side captures a response"
  apb_state = APB_REQUEST & ack_sync[2] & core_reset_pin & !flag_sync[2];

cover "APB reset while the core serves a write"
  apb_reset_pin & core_state = CORE_BUSY & latched.write;

cover "read completes after a core reset"
  apb_state = APB_RESPONSE & !transfer.write & !capture.slverr & core_resets_left < RESETS;
