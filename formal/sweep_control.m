-- expected_*, start_executed and pclk_since_* are checker state with no
-- hardware behind them.

const
  CLK_PER_PCLK: 3;
  RESET_PCLK_EDGES: 4;
  STATUS_EDGES: 4;

type
  state_t: enum { CLEARING, IDLE, SWAP, SWEEP, DRAIN };
  swap_t: enum { LOADS, BANKS };
  release_t: 0..2;
  pclk_count_t: 0..RESET_PCLK_EDGES;
  status_count_t: 0..STATUS_EDGES;
  ratio_count_t: 0..CLK_PER_PCLK;

  sync_t: record
    first: boolean;
    second: boolean;
    seen: boolean;
  end;

var
  -- pins
  rst_n: boolean;
  presetn: boolean;
  rst_n_pclk_edges: pclk_count_t;
  presetn_pclk_edges: pclk_count_t;

  -- clock ratio
  clk_since_pclk: ratio_count_t;

  -- reset synchronizers and the flops that take their fall
  -- The flops are true while released, as in the RTL. A *_late flag is set
  -- when the fall comes just before the next edge, which then misses it.
  core_reset: release_t;
  core_reset_q: boolean;
  core_reset_late: boolean;
  presetn_in_clk: release_t;
  apb_alive_q: boolean;
  apb_alive_late: boolean;
  apb_reset: release_t;
  apb_reset_q: boolean;
  apb_reset_late: boolean;
  core_reset_in_pclk: release_t;
  core_alive_q: boolean;
  core_alive_late: boolean;

  -- pclk domain
  request: boolean;
  write_held: boolean;
  count: boolean;
  status_error: boolean;
  acknowledge_sync: sync_t;
  ready_sync: sync_t;
  done_sync: sync_t;

  -- clk domain
  -- unit_rst_n stands for sweep_rst_n and every slice_rst_n, which are loaded
  -- from core_reset_q at the same edge.
  unit_rst_n: boolean;
  request_sync: sync_t;
  acknowledge: boolean;
  state: state_t;
  swap_step: swap_t;
  bank_sel: boolean;
  done: boolean;
  count_copy: boolean;
  slice_bank: boolean;
  slice_cleared: boolean;

  -- checker
  expected_start: boolean;
  expected_count: boolean;
  start_executed: boolean;
  pclk_since_presetn: status_count_t;
  pclk_since_done_change: status_count_t;

procedure clear_sync(var sync: sync_t; input: boolean);
begin
  sync.first := false;
  sync.second := false;
  sync.seen := input;
end;

-- an input that changed since the last edge may be missed once, so it
-- reaches the second flop after two or three edges
procedure sample(var sync: sync_t; input: boolean; late: boolean);
begin
  sync.second := sync.first;
  if !(late & input != sync.seen) then
    sync.first := input;
  endif;
  sync.seen := input;
end;

function released(stage: release_t): boolean;
begin
  return stage = 2;
end;

procedure release_step(var stage: release_t; pin: boolean);
begin
  if pin & stage < 2 then
    stage := stage + 1;
  endif;
end;

-- The synchronizer output rises only at an edge of its own clock, so only
-- its fall can be missed.
procedure take_reset(var flop: boolean; var late: boolean; stage: release_t);
begin
  flop := released(stage) | late;
  late := false;
end;

-- the core's done as the properties see it, 0 from the fall of rst_n
function core_done(): boolean;
begin
  return released(core_reset) & done;
end;

function status_done(): boolean;
begin
  return done_sync.second & core_alive_q;
end;

procedure count_reset_edges_pclk();
begin
  if !rst_n then
    if rst_n_pclk_edges < RESET_PCLK_EDGES then
      rst_n_pclk_edges := rst_n_pclk_edges + 1;
    endif;
  endif;
  if !presetn then
    if presetn_pclk_edges < RESET_PCLK_EDGES then
      presetn_pclk_edges := presetn_pclk_edges + 1;
    endif;
  endif;
end;

procedure clk_edge(late: boolean; progress: boolean);
var
  in_reset: boolean;
  apb_in_reset: boolean;
  request_seen: boolean;
  slice_was_idle: boolean;
  done_before: boolean;
begin
  in_reset := !unit_rst_n;
  apb_in_reset := !apb_alive_q;
  request_seen := request_sync.second;
  slice_was_idle := slice_cleared;
  done_before := core_done();

  -- unexpected request
  assert !request_seen | in_reset | apb_in_reset | acknowledge
         | state = IDLE | state = SWAP
         "request while the core cannot take a START";

  -- request synchronizer, cleared by either reset
  if in_reset | apb_in_reset then
    clear_sync(request_sync, request);
  else
    sample(request_sync, request, late);
  endif;

  -- slice, reset at the same edge as the core
  if in_reset then
    slice_cleared := false;
    slice_bank := false;
  else
    slice_bank := bank_sel;
    if progress then
      slice_cleared := true;
    endif;
  endif;

  if in_reset then
    state := CLEARING;
    undefine swap_step;
    acknowledge := false;
    bank_sel := false;
    done := false;
    undefine count_copy;
  else
    -- handshake
    if apb_in_reset | (acknowledge & !request_seen) then
      acknowledge := false;
    endif;

    switch state
    case CLEARING:
      if slice_was_idle then
        state := IDLE;
      endif;

    case IDLE:
      if request_seen & !acknowledge & !apb_in_reset then
        assert expected_start "START that the APB side did not request";
        assert slice_was_idle "START while the slices clear or are in reset";
        assert count = expected_count "START copies a count that was not written with it";
        expected_start := false;
        start_executed := true;
        count_copy := count;
        done := false;
        state := SWAP;
        swap_step := LOADS;
      endif;

    case SWAP:
      if swap_step = LOADS then
        if progress then
          bank_sel := !bank_sel;
          swap_step := BANKS;
        endif;
      elsif slice_bank = bank_sel then
        if request_seen & !apb_in_reset then
          acknowledge := true;
        endif;
        state := SWEEP;
        undefine swap_step;
      endif;

    case SWEEP:
      if progress then
        state := DRAIN;
      endif;

    case DRAIN:
      if progress then
        done := true;
        state := IDLE;
        undefine count_copy;
      endif;
    endswitch;
  endif;

  -- done falls only at a START or a core reset
  assert !done_before | core_done() | in_reset | state = SWAP "done lost";
  if done_before != core_done() then
    pclk_since_done_change := 0;
  endif;

  -- reset distribution
  unit_rst_n := core_reset_q;
  take_reset(core_reset_q, core_reset_late, core_reset);
  take_reset(apb_alive_q, apb_alive_late, presetn_in_clk);
  release_step(core_reset, rst_n);
  release_step(presetn_in_clk, presetn);

  if clk_since_pclk < CLK_PER_PCLK then
    clk_since_pclk := clk_since_pclk + 1;
  endif;
end;

procedure pclk_edge(late_acknowledge: boolean; late_ready: boolean; late_done: boolean;
                    start: boolean; write_count: boolean; count_value: boolean);
var
  in_reset: boolean;
  core_in_reset: boolean;
  acknowledge_before: boolean;
  ready_before: boolean;
begin
  in_reset := !apb_reset_q;
  core_in_reset := !core_alive_q;
  acknowledge_before := acknowledge_sync.second;
  ready_before := ready_sync.second & core_alive_q;
  clk_since_pclk := 0;
  if presetn & pclk_since_presetn < STATUS_EDGES then
    pclk_since_presetn := pclk_since_presetn + 1;
  endif;
  if pclk_since_done_change < 3 then
    pclk_since_done_change := pclk_since_done_change + 1;
  endif;

  -- status levels from the core, without reset
  sample(ready_sync, state = IDLE, late_ready);
  sample(done_sync, done, late_done);

  if in_reset then
    request := false;
    write_held := false;
    count := false;
    status_error := false;
    clear_sync(acknowledge_sync, acknowledge);
    expected_start := false;
  else
    -- handshake, cleared by a core reset
    if core_in_reset then
      clear_sync(acknowledge_sync, acknowledge);
    else
      sample(acknowledge_sync, acknowledge, late_acknowledge);
    endif;

    assert write_held | !acknowledge_sync.second | acknowledge_before
           "acknowledge without a held START";

    if write_held then
      if core_in_reset then
        write_held := false;
        request := false;
        status_error := true;
        expected_start := false;
      elsif acknowledge_before then
        assert start_executed "START write completed without the START";
        write_held := false;
        request := false;
      endif;
    elsif start then
      if ready_before & !acknowledge_before then
        request := true;
        write_held := true;
        expected_start := true;
        expected_count := count;
        start_executed := false;
      else
        status_error := true;
      endif;
    elsif write_count then
      count := count_value;
    endif;
  endif;

  -- reset distribution
  take_reset(apb_reset_q, apb_reset_late, apb_reset);
  take_reset(core_alive_q, core_alive_late, core_reset_in_pclk);
  release_step(apb_reset, presetn);
  release_step(core_reset_in_pclk, rst_n);
  count_reset_edges_pclk();

  -- status check after presetn
  if pclk_since_presetn >= STATUS_EDGES & pclk_since_done_change >= 3 then
    assert status_done() = core_done() "STATUS.done differs from the core's done";
  endif;
end;

startstate "power-up in both resets"
begin
  rst_n := false;
  presetn := false;
  rst_n_pclk_edges := 0;
  presetn_pclk_edges := 0;
  clk_since_pclk := CLK_PER_PCLK;

  core_reset := 0;
  core_reset_q := false;
  core_reset_late := false;
  presetn_in_clk := 0;
  apb_alive_q := false;
  apb_alive_late := false;
  apb_reset := 0;
  apb_reset_q := false;
  apb_reset_late := false;
  core_reset_in_pclk := 0;
  core_alive_q := false;
  core_alive_late := false;

  request := false;
  write_held := false;
  count := false;
  status_error := false;

  unit_rst_n := false;
  clear_sync(request_sync, request);
  acknowledge := false;
  state := CLEARING;
  undefine swap_step;
  bank_sel := false;
  done := false;
  undefine count_copy;
  slice_bank := false;
  slice_cleared := false;
  clear_sync(acknowledge_sync, acknowledge);
  clear_sync(ready_sync, false);
  clear_sync(done_sync, done);

  expected_start := false;
  expected_count := false;
  start_executed := false;
  pclk_since_presetn := 0;
  pclk_since_done_change := 0;
end;

ruleset late: boolean; progress: boolean do
  rule "clk edge"
    true
  ==>
  begin
    clk_edge(late, progress);
  end;
endruleset;

-- A pclk edge needs CLK_PER_PCLK clk edges since the previous one. The core
-- must stop taking the request before either reset ends the write on the APB
-- side, and with two clk edges a START can follow a write ended by rst_n.
ruleset late_acknowledge: boolean; late_ready: boolean; late_done: boolean do
  rule "pclk edge"
    clk_since_pclk = CLK_PER_PCLK
  ==>
  begin
    pclk_edge(late_acknowledge, late_ready, late_done, false, false, false);
  end;

  rule "pclk edge, START write"
    clk_since_pclk = CLK_PER_PCLK & presetn & !write_held
  ==>
  begin
    pclk_edge(late_acknowledge, late_ready, late_done, true, false, false);
  end;

  ruleset value: boolean do
    rule "pclk edge, COUNT write"
      clk_since_pclk = CLK_PER_PCLK & presetn & !write_held
    ==>
    begin
      pclk_edge(late_acknowledge, late_ready, late_done, false, true, value);
    end;
  endruleset;
endruleset;

-- resets are asynchronous and may fall between any two edges
ruleset clk_late: boolean; pclk_late: boolean do
  rule "rst_n falls"
    rst_n
  ==>
  begin
    rst_n := false;
    rst_n_pclk_edges := 0;
    core_reset_late := clk_late & released(core_reset);
    core_alive_late := pclk_late & released(core_reset_in_pclk);
    core_reset := 0;
    core_reset_in_pclk := 0;
    pclk_since_done_change := 0;
  end;

  rule "presetn falls"
    presetn
  ==>
  begin
    presetn := false;
    presetn_pclk_edges := 0;
    apb_reset_late := pclk_late & released(apb_reset);
    apb_alive_late := clk_late & released(presetn_in_clk);
    apb_reset := 0;
    presetn_in_clk := 0;
    pclk_since_presetn := 0;
  end;
endruleset;

-- At the clock ratio 4 pclk edges span at least 9 clk edges, more than the 8
-- that the core needs, so the clk edges of a reset are not counted.
rule "rst_n rises"
  !rst_n & rst_n_pclk_edges = RESET_PCLK_EDGES
==>
begin
  rst_n := true;
  undefine rst_n_pclk_edges;
end;

rule "presetn rises"
  !presetn & presetn_pclk_edges = RESET_PCLK_EDGES
==>
begin
  presetn := true;
  undefine presetn_pclk_edges;
end;

invariant "acknowledge only after every slice has swapped"
  !acknowledge | slice_bank = bank_sel;

liveness "a held START write completes"
  !write_held;

liveness "the core reaches IDLE with the handshake at rest"
  state = IDLE & released(core_reset) & !request & !acknowledge & !write_held;

cover "START write about to complete"
  write_held & acknowledge_sync.second & core_alive_q;

cover "held START write meets a core reset"
  write_held & !core_alive_q;

cover "swap under way while the APB side is in reset"
  state = SWAP & !apb_alive_q;

cover "STATUS shows done"
  status_done() & apb_reset_q;

cover "START refused"
  status_error;

cover "START about to be taken after presetn falls"
  !presetn & unit_rst_n & apb_alive_q & state = IDLE & request_sync.second & !acknowledge;

cover "drain under way after rst_n falls"
  !rst_n & unit_rst_n & state = DRAIN;
