// Self-checking testbench of acl_top
module acl_tb;

  import acl_model_pkg::*;
  import acl_stimulus_pkg::*;

  localparam int FABRIC_LATENCY = 100;
  localparam int ERROR_LIMIT = 25;
  localparam int NUM_SLOTS = acl_pkg::NUM_SLOTS;

  // APB offsets
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] RULESET = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] DROPPED = 12'h00C;
  localparam bit [11:0] FABRIC_ERRORS = 12'h010;
  localparam bit [11:0] BANK_LIMIT = 12'h014;
  localparam bit [11:0] PORT_MAP = 12'h018;
  localparam bit [11:0] ROOT_PTR = 12'h020;
  localparam bit [11:0] DEFAULT_ACTION = 12'h040;
  localparam bit [11:0] STAGE = 12'h080;
  localparam bit [11:0] ROOT_COMMIT = 12'h0C0;
  localparam bit [11:0] ACTION_COMMIT = 12'h0C4;

  localparam bit [15:0] PORT_MAP_DEFAULT = 16'hFA50;

  // Root store layout (pool 1 wraps past node 255)
  localparam int SET0_LEVEL1 = 4;
  localparam int SET0_POOL = 20;
  localparam int SET0_LEVEL1_OTHER = 40;
  localparam int SET1_LEVEL1 = 248;
  localparam int SET1_POOL = 255;
  localparam int SPARE_NODE = 128;

  // Clocks and resets
  real period_ns;
  real drive_delay;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // Ports
  logic         key_valid = 0;
  logic         key_ready;
  logic [127:0] key_data = '0;
  logic         result_valid;
  logic         result_ready = 0;
  logic         result_hit;
  logic [7:0]   result_rule;
  logic [7:0]   result_action;
  logic         result_error;
  logic [15:0]  result_tag;
  logic [3:0]   nf_req_valid;
  logic [3:0]   nf_req_ready = '0;
  logic [31:0]  nf_req_addr [4];
  logic [8:0]   nf_req_id [4];
  logic [3:0]   nf_rsp_valid = '0;
  logic [3:0]   nf_rsp_ready;
  logic [255:0] nf_rsp_data [4] = '{default: '0};
  logic [8:0]   nf_rsp_id [4] = '{default: '0};
  logic [3:0]   nf_rsp_last = '0;
  logic [3:0]   nf_rsp_error = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [35:0]  scan_out;

  acl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_data       (key_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_hit     (result_hit),
    .result_rule    (result_rule),
    .result_action  (result_action),
    .result_error   (result_error),
    .result_tag     (result_tag),
    .nf0_req_valid  (nf_req_valid[0]),
    .nf0_req_ready  (nf_req_ready[0]),
    .nf0_req_addr   (nf_req_addr[0]),
    .nf0_req_id     (nf_req_id[0]),
    .nf0_rsp_valid  (nf_rsp_valid[0]),
    .nf0_rsp_ready  (nf_rsp_ready[0]),
    .nf0_rsp_data   (nf_rsp_data[0]),
    .nf0_rsp_id     (nf_rsp_id[0]),
    .nf0_rsp_last   (nf_rsp_last[0]),
    .nf0_rsp_error  (nf_rsp_error[0]),
    .nf1_req_valid  (nf_req_valid[1]),
    .nf1_req_ready  (nf_req_ready[1]),
    .nf1_req_addr   (nf_req_addr[1]),
    .nf1_req_id     (nf_req_id[1]),
    .nf1_rsp_valid  (nf_rsp_valid[1]),
    .nf1_rsp_ready  (nf_rsp_ready[1]),
    .nf1_rsp_data   (nf_rsp_data[1]),
    .nf1_rsp_id     (nf_rsp_id[1]),
    .nf1_rsp_last   (nf_rsp_last[1]),
    .nf1_rsp_error  (nf_rsp_error[1]),
    .nf2_req_valid  (nf_req_valid[2]),
    .nf2_req_ready  (nf_req_ready[2]),
    .nf2_req_addr   (nf_req_addr[2]),
    .nf2_req_id     (nf_req_id[2]),
    .nf2_rsp_valid  (nf_rsp_valid[2]),
    .nf2_rsp_ready  (nf_rsp_ready[2]),
    .nf2_rsp_data   (nf_rsp_data[2]),
    .nf2_rsp_id     (nf_rsp_id[2]),
    .nf2_rsp_last   (nf_rsp_last[2]),
    .nf2_rsp_error  (nf_rsp_error[2]),
    .nf3_req_valid  (nf_req_valid[3]),
    .nf3_req_ready  (nf_req_ready[3]),
    .nf3_req_addr   (nf_req_addr[3]),
    .nf3_req_id     (nf_req_id[3]),
    .nf3_rsp_valid  (nf_rsp_valid[3]),
    .nf3_rsp_ready  (nf_rsp_ready[3]),
    .nf3_rsp_data   (nf_rsp_data[3]),
    .nf3_rsp_id     (nf_rsp_id[3]),
    .nf3_rsp_last   (nf_rsp_last[3]),
    .nf3_rsp_error  (nf_rsp_error[3]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'b0),
    .scan_out       (scan_out)
  );

  // Bench state
  acl_model model;
  acl_stimulus stimulus;
  string test_name;
  longint cycle = 0;
  longint run_limit;
  longint last_progress;
  int error_count;
  bit bench_live;
  bit trace;
  int seed;

  // Key source
  bit key_source_on;
  int keys_target;
  int keys_offered;
  int keys_accepted;
  int key_interval;
  int key_gap_percent;
  longint next_offer;
  bit key_pending;
  bit [127:0] key_current;
  bit check_port_intent;

  // Rule set as software sees it; during a RULESET write a key may take either set
  bit ruleset_select;
  bit ruleset_window;
  bit ruleset_old;
  bit ruleset_new;
  bit switch_seen;
  int window_keys;

  // Scoreboard
  typedef struct {
    bit [127:0]  key;
    int          index;
    longint      accepted;
    bit          either_set;
    bit          drained_seen;
    bit          rule_set [2];
    acl_result_t outcome [2];
  } expectation_t;

  expectation_t expected [$];
  int results_seen;
  int keys_discarded;
  longint result_cycle [$];

  // Result sink
  int result_ready_percent;
  int result_stall_percent_mille;
  int result_stall_left;

  // Fabric
  typedef struct {
    bit [8:0]  id;
    bit [31:0] address;
    longint    due;
    bit        stray;
    bit        stray_error;
  } fetch_t;

  fetch_t port_queue [4][$];
  fetch_t port_current [4];
  int beat_state [4];
  bit [511:0] port_line [4];
  bit [1:0] port_error [4];
  int req_ready_percent;
  int stray_percent_mille;
  int misroute_percent;
  int beat_gap_percent;
  int latency_spread;
  bit rsp_ready_always;
  longint expected_fetches;
  longint fetches_issued;
  bit fabric_hold;
  bit outstanding [512];
  int fetches_outstanding;
  int bank_count [8][32];
  int bank_limit;
  int bank_limit_old;
  longint bank_limit_window_until;
  bit [15:0] port_map;
  bit [15:0] port_map_old;
  longint port_map_window_until;
  int expected_dropped;
  int expected_fabric_errors;
  bit responses_stale;
  int responses_served;
  longint stray_done [$];

  // Reset observation
  longint reset_window_start;
  longint reset_window_end;
  longint key_ready_low_from;
  bit key_ready_must_be_low;
  longint protocol_check_from;

  // Protocol hold checks
  bit result_waiting;
  bit [33:0] result_payload;
  bit [3:0] request_waiting;
  bit [40:0] request_payload [4];

  // Latency figures
  bit measure_latency;
  bit latency_waiting;
  longint latency_key_cycle;
  int key_to_request_max;
  int response_to_request_max;
  int key_to_request_samples;
  int response_to_request_samples;
  bit dependent_waiting [512];
  longint dependent_since [512];
  int latency_slice;

  // Issue order and strays after leaves
  bit age_check;
  bit age_record;
  int fabric_order;
  int age_order [8][$];
  bit strays_after_leaves;

  // Next-cycle drive values
  logic         drive_key_valid;
  logic [127:0] drive_key_data;
  logic         drive_result_ready;
  logic [3:0]   drive_req_ready;
  logic [3:0]   drive_rsp_valid;
  logic [255:0] drive_rsp_data [4];
  logic [8:0]   drive_rsp_id [4];
  logic [3:0]   drive_rsp_last;
  logic [3:0]   drive_rsp_error;

  // Clocks, pclk at an odd offset
  initial begin
    string text;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    drive_delay = period_ns * 0.2 * 1ns;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    #3.3ns;
    forever #5ns pclk = ~pclk;
  end

  // Inputs change shortly after the rising edge, so the ports are sampled at the falling edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_delay);
    key_valid = drive_key_valid;
    key_data = drive_key_data;
    result_ready = drive_result_ready;
    nf_req_ready = drive_req_ready;
    nf_rsp_valid = drive_rsp_valid;
    nf_rsp_last = drive_rsp_last;
    nf_rsp_error = drive_rsp_error;
    for (int p = 0; p < 4; p++) begin
      nf_rsp_data[p] = drive_rsp_data[p];
      nf_rsp_id[p] = drive_rsp_id[p];
    end
  end

  always @(negedge clk)
    if (bench_live)
      step();

  // Reporting
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %s cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime / 1ns, message);
    if (error_count == ERROR_LIMIT)
      finish_run();
  endfunction

  // $finish takes effect at the end of the time step, so nothing may print after the verdict
  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  endfunction

  function automatic string result_text(acl_result_t result);
    return $sformatf("hit %0d rule %0d action 0x%02h error %0d tag 0x%04h",
                     result.hit, result.rule, result.action, result.error, result.tag);
  endfunction

  function automatic int port_of_slice(bit [15:0] map, int slice);
    return int'(map[2*slice +: 2]);
  endfunction

  // Per-cycle checks and drive
  function automatic void step();
    longint c;
    bit in_reset;
    c = cycle;
    in_reset = c >= reset_window_start && c <= reset_window_end;

    if (c > run_limit) begin
      report_error("watchdog: run limit reached");
      finish_run();
    end
    if (expected.size() > 0 && c - last_progress > 5000) begin
      report_error($sformatf("watchdog: no result for 5000 cycles, %0d keys outstanding", expected.size()));
      finish_run();
    end
    if (c == reset_window_start) begin
      keys_discarded += expected.size();
      expected.delete();
    end

    // Key port
    if (key_ready_must_be_low && c >= key_ready_low_from && key_ready)
      report_error("key_ready high while ENABLE is clear");
    if (key_valid && key_ready) begin
      if (in_reset)
        report_error("key transfer while the core is in reset");
      accept_key(c);
      key_pending = 0;
    end

    // Result port
    if (result_valid && result_ready) begin
      if (in_reset)
        report_error("result transfer while the core is in reset");
      check_result(c);
    end
    if (c >= protocol_check_from && result_waiting &&
        (!result_valid || result_payload != {result_hit, result_rule, result_action, result_error, result_tag}))
      report_error("result dropped or changed before its transfer");
    result_waiting = result_valid && !result_ready;
    result_payload = {result_hit, result_rule, result_action, result_error, result_tag};

    // Fabric ports; without contention at the crossbar no port input fills up
    if (rsp_ready_always && c >= protocol_check_from && !in_reset && nf_rsp_ready != 4'hF)
      report_error($sformatf("nfP_rsp_ready is %b without two ports meeting on a slice", nf_rsp_ready));
    if (latency_waiting && nf_req_valid != 0) begin
      key_to_request_max = larger(key_to_request_max, int'(c - latency_key_cycle));
      key_to_request_samples++;
      latency_waiting = 0;
      check_dispatch_order();
    end
    for (int p = 0; p < 4; p++)
      port_step(p, c, in_reset);

    drive_next(c);
  endfunction

  // On an idle engine every slice can take a key, so round-robin dispatch visits them in turn
  function automatic void check_dispatch_order();
    int slice;
    for (int p = 3; p >= 0; p--)
      if (nf_req_valid[p])
        slice = int'(nf_req_id[p][8:6]);
    if (latency_slice >= 0 && slice != (latency_slice + 1) % 8)
      report_error($sformatf("key went to slice %0d after a key to slice %0d on an idle engine", slice, latency_slice));
    latency_slice = slice;
  endfunction

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic void accept_key(longint c);
    expectation_t entry;
    int intent;
    entry.key = key_current;
    entry.index = keys_accepted;
    entry.accepted = c;
    entry.either_set = ruleset_window && ruleset_old != ruleset_new;
    entry.drained_seen = 0;
    entry.rule_set[0] = ruleset_window ? ruleset_old : ruleset_select;
    entry.rule_set[1] = ruleset_window ? ruleset_new : ruleset_select;
    for (int i = 0; i < (entry.either_set ? 2 : 1); i++)
      stimulus.populate(entry.key, entry.rule_set[i]);
    for (int i = 0; i < 2; i++)
      entry.outcome[i] = model.lookup(entry.key, entry.rule_set[i]);
    expected_fetches += longint'(model.fetch_count(entry.key, entry.rule_set[0]));
    if (check_port_intent) begin
      intent = acl_stimulus::port_rule(entry.key);
      if (entry.outcome[0].error || entry.outcome[0].hit != (intent >= 0) ||
          (intent >= 0 && int'(entry.outcome[0].rule) != intent))
        report_error($sformatf("port tree does not give the intended rule %0d for key %h: %s",
                               intent, entry.key, result_text(entry.outcome[0])));
    end
    expected.push_back(entry);
    if (trace)
      $display("TRACE %0d key %0d %h set %0d expect %s", c, entry.index, entry.key, entry.rule_set[0],
               result_text(entry.outcome[0]));
    keys_accepted++;
    last_progress = c;
    if (measure_latency) begin
      latency_key_cycle = c;
      latency_waiting = 1;
    end
  endfunction

  function automatic void check_result(longint c);
    acl_result_t got;
    expectation_t entry;
    bit first;
    bit second;
    got.hit = result_hit;
    got.rule = result_rule;
    got.action = result_action;
    got.error = result_error;
    got.tag = result_tag;
    results_seen++;
    if (trace)
      $display("TRACE %0d result %s", c, result_text(got));
    result_cycle.push_back(c);
    last_progress = c;
    if (expected.size() == 0) begin
      report_error($sformatf("result with no key outstanding: %s", result_text(got)));
      return;
    end
    entry = expected.pop_front();
    first = got == entry.outcome[0];
    second = entry.either_set && got == entry.outcome[1];
    if (!first && !second) begin
      if (entry.either_set)
        report_error($sformatf("key %0d %h accepted at cycle %0d (set %0d or %0d): expected %s or %s, got %s",
                               entry.index, entry.key, entry.accepted, entry.rule_set[0], entry.rule_set[1],
                               result_text(entry.outcome[0]), result_text(entry.outcome[1]), result_text(got)));
      else
        report_error($sformatf("key %0d %h accepted at cycle %0d (set %0d): expected %s, got %s",
                               entry.index, entry.key, entry.accepted, entry.rule_set[0],
                               result_text(entry.outcome[0]), result_text(got)));
    end else if (entry.either_set && entry.outcome[0] != entry.outcome[1]) begin
      window_keys++;
      if (second)
        switch_seen = 1;
      else if (switch_seen)
        report_error($sformatf("key %0d took the old rule set after an earlier key took the new one", entry.index));
      else if (entry.drained_seen)
        report_error($sformatf("STATUS.DRAINED was read as 1 before key %0d of the old rule set left", entry.index));
    end
  endfunction

  function automatic void port_step(int p, longint c, bit in_reset);
    bit [8:0] id;
    bit [40:0] payload;
    payload = {nf_req_id[p], nf_req_addr[p]};

    // Request
    if (nf_req_valid[p]) begin
      id = nf_req_id[p];
      if (dependent_waiting[id]) begin
        response_to_request_max = larger(response_to_request_max, int'(c - dependent_since[id]));
        response_to_request_samples++;
        dependent_waiting[id] = 0;
      end
    end
    if (nf_req_valid[p] && nf_req_ready[p]) begin
      if (in_reset)
        report_error($sformatf("request transfer on port %0d while the core is in reset", p));
      accept_fetch(p, c);
    end
    if (c >= protocol_check_from && request_waiting[p] && (!nf_req_valid[p] || request_payload[p] != payload))
      report_error($sformatf("request on port %0d dropped or changed before its transfer", p));
    request_waiting[p] = nf_req_valid[p] && !nf_req_ready[p];
    request_payload[p] = payload;

    // Response beats: 1 and 2 are shown, 3 is an idle cycle between them
    if ((beat_state[p] == 1 || beat_state[p] == 2) && nf_rsp_ready[p]) begin
      if (in_reset)
        report_error($sformatf("response beat taken on port %0d while the core is in reset", p));
      if (beat_state[p] == 2) begin
        finish_response(p, c);
        beat_state[p] = 0;
      end else if (beat_gap_percent > 0 && $urandom_range(0, 99) < beat_gap_percent)
        beat_state[p] = 3;
      else
        beat_state[p] = 2;
    end else if (beat_state[p] == 3)
      beat_state[p] = 2;
  endfunction

  function automatic void accept_fetch(int p, longint c);
    fetch_t fetch;
    int slice;
    int slot;
    int bank;
    int limit;
    bit mapped;
    fetch.id = nf_req_id[p];
    fetch.address = nf_req_addr[p];
    fetch.due = c + longint'(FABRIC_LATENCY);
    if (latency_spread > 0)
      fetch.due += longint'($urandom_range(0, latency_spread));
    fetch.stray = 0;
    fetch.stray_error = 0;
    slice = int'(fetch.id[8:6]);
    slot = int'(fetch.id[5:0]);
    bank = int'(fetch.address[4:0]);
    mapped = port_of_slice(port_map, slice) == p ||
             (c <= port_map_window_until && port_of_slice(port_map_old, slice) == p);
    if (slot >= NUM_SLOTS)
      report_error($sformatf("request id %03h on port %0d names slot %0d", fetch.id, p, slot));
    if (age_check && age_order[slice].size() > 0) begin
      if (slot != age_order[slice][0])
        report_error($sformatf("slice %0d issues slot %0d, but slot %0d has been READY longer",
                               slice, slot, age_order[slice][0]));
      void'(age_order[slice].pop_front());
    end

    if (!mapped)
      report_error($sformatf("request of slice %0d on port %0d, PORT_MAP gives port %0d",
                             slice, p, port_of_slice(port_map, slice)));
    if (outstanding[fetch.id])
      report_error($sformatf("request id %03h on port %0d while a fetch with that id is outstanding", fetch.id, p));
    if (!model.dram.exists(fetch.address))
      report_error($sformatf("request on port %0d id %03h for line %08h, which no walk reaches",
                             p, fetch.id, fetch.address));
    if (trace)
      $display("TRACE %0d request port %0d id %03h slice %0d slot %0d line %08h", c, p, fetch.id, slice, slot,
               fetch.address);
    outstanding[fetch.id] = 1;
    fetches_outstanding++;
    bank_count[slice][bank]++;
    limit = bank_limit;
    if (c <= bank_limit_window_until && bank_limit_old > limit)
      limit = bank_limit_old;
    if (bank_count[slice][bank] > limit)
      report_error($sformatf("slice %0d has %0d fetches outstanding on bank %0d, BANK_LIMIT is %0d",
                             slice, bank_count[slice][bank], bank, limit));
    dependent_waiting[fetch.id] = 0;
    fetches_issued++;
    // A response may come back on any port
    if (misroute_percent > 0 && $urandom_range(0, 99) < misroute_percent)
      port_queue[$urandom_range(0, 3)].push_back(fetch);
    else
      port_queue[p].push_back(fetch);
  endfunction

  function automatic void finish_response(int p, longint c);
    fetch_t fetch;
    fetch = port_current[p];
    responses_served++;
    if (fetch.stray) begin
      expected_dropped++;
      stray_done.push_back(c);
      return;
    end
    outstanding[fetch.id] = 0;
    fetches_outstanding--;
    if (age_record)
      age_order[fetch.id[8:6]].push_back(int'(fetch.id[5:0]));
    bank_count[fetch.id[8:6]][fetch.address[4:0]]--;
    if (responses_stale)
      expected_dropped++;
    else if (port_error[p] != 0)
      expected_fabric_errors++;
    else if (!stimulus.line_is_leaf[fetch.address]) begin
      dependent_waiting[fetch.id] = 1;
      dependent_since[fetch.id] = c;
    end else if (strays_after_leaves) begin
      inject_stray(p, fetch.id, 0);
      port_queue[p].push_front(port_queue[p].pop_back());
    end
  endfunction

  function automatic void drive_next(longint c);
    // Key source
    if (!key_pending && key_source_on && keys_offered < keys_target && c + 1 >= next_offer &&
        (key_gap_percent == 0 || $urandom_range(0, 99) >= key_gap_percent)) begin
      key_current = stimulus.next_key(ruleset_select);
      key_pending = 1;
      keys_offered++;
      next_offer = c + 1 + longint'(key_interval);
    end
    drive_key_valid = key_pending;
    drive_key_data = key_pending ? key_current : {$urandom(), $urandom(), $urandom(), $urandom()};

    // Result sink
    if (result_stall_left > 0) begin
      result_stall_left--;
      drive_result_ready = 0;
    end else if (result_stall_percent_mille > 0 && $urandom_range(0, 999) < result_stall_percent_mille) begin
      result_stall_left = $urandom_range(20, 300);
      drive_result_ready = 0;
    end else
      drive_result_ready = $urandom_range(0, 99) < result_ready_percent;

    // Strays use slots above NUM_SLOTS, which never have a fetch outstanding
    if (stray_percent_mille > 0 && NUM_SLOTS < 64 && $urandom_range(0, 999) < stray_percent_mille)
      inject_stray($urandom_range(0, 3), {3'($urandom_range(0, 7)), 6'($urandom_range(NUM_SLOTS, 63))},
                   $urandom_range(0, 3) == 0);

    for (int p = 0; p < 4; p++) begin
      drive_req_ready[p] = $urandom_range(0, 99) < req_ready_percent;
      if (beat_state[p] == 0 && !fabric_hold && port_queue[p].size() > 0)
        start_response(p, c);
      drive_rsp_valid[p] = beat_state[p] == 1 || beat_state[p] == 2;
      drive_rsp_last[p] = beat_state[p] == 2;
      drive_rsp_id[p] = port_current[p].id;
      drive_rsp_error[p] = beat_state[p] == 1 ? port_error[p][0] : port_error[p][1];
      drive_rsp_data[p] = beat_state[p] == 2 ? port_line[p][511:256] : port_line[p][255:0];
      if (!drive_rsp_valid[p]) begin
        drive_rsp_id[p] = 9'($urandom());
        drive_rsp_last[p] = 1'($urandom_range(0, 1));
        drive_rsp_error[p] = 1'($urandom_range(0, 1));
      end
    end
  endfunction

  // Response start, earliest due first, random data on error
  function automatic void start_response(int p, longint c);
    int next;
    next = 0;
    if (fabric_order == 1)
      next = port_queue[p].size() - 1;
    else if (fabric_order == 2)
      foreach (port_queue[p][i])
        if (stride_rank(port_queue[p][i].id) < stride_rank(port_queue[p][next].id))
          next = i;
    else if (latency_spread > 0)
      foreach (port_queue[p][i])
        if (port_queue[p][i].due < port_queue[p][next].due)
          next = i;
    if (port_queue[p][next].due > c + 1)
      return;
    port_current[p] = port_queue[p][next];
    port_queue[p].delete(next);
    beat_state[p] = 1;
    port_error[p] = 2'b00;
    if (port_current[p].stray) begin
      port_line[p] = {stimulus.random_256(), stimulus.random_256()};
      port_error[p] = port_current[p].stray_error ? 2'($urandom_range(1, 3)) : 2'b00;
    end else if (model.is_error_line(port_current[p].address)) begin
      port_line[p] = {stimulus.random_256(), stimulus.random_256()};
      port_error[p] = 2'($urandom_range(1, 3));
    end else
      port_line[p] = model.read_line(port_current[p].address);
  endfunction

  function automatic int stride_rank(bit [8:0] id);
    return (int'(id[5:0]) * 11) % NUM_SLOTS;
  endfunction

  function automatic void inject_stray(int p, bit [8:0] id, bit with_error);
    fetch_t fetch;
    fetch.id = id;
    fetch.address = 0;
    fetch.due = cycle;
    fetch.stray = 1;
    fetch.stray_error = with_error;
    port_queue[p].push_back(fetch);
  endfunction

  function automatic bit fabric_empty();
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() > 0 || beat_state[p] != 0)
        return 0;
    return 1;
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_keys(int count);
    while (keys_accepted < count)
      @(negedge clk);
  endtask

  task automatic wait_idle();
    while (key_pending || keys_offered < keys_target || expected.size() > 0 || !fabric_empty())
      @(negedge clk);
    wait_cycles(20);
  endtask

  task automatic send_keys(int count);
    keys_target = keys_offered + count;
    key_source_on = 1;
    wait_idle();
  endtask

  // APB master
  realtime apb_drive_point = -1.0;

  task automatic apb_align();
    if ($realtime != apb_drive_point) begin
      @(posedge pclk);
      #1ns;
      apb_drive_point = $realtime;
    end
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    int waited;
    apb_align();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1ns;
    apb_penable = 1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      waited++;
      if (waited > 400) begin
        report_error($sformatf("APB %s of 0x%03h never ends", write ? "write" : "read", address));
        finish_run();
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1ns;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwdata = $urandom();
    apb_drive_point = $realtime;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    apb_transfer(1, address, data, read_data, error);
    if (error)
      report_error($sformatf("APB write of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_transfer(0, address, $urandom(), data, error);
    if (error)
      report_error($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string name);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != value)
      report_error($sformatf("%s reads 0x%0h, expected 0x%0h", name, data & mask, value));
  endtask

  task automatic apb_expect_error(bit write, bit [11:0] address, string name);
    bit [31:0] data;
    bit error;
    apb_transfer(write, address, $urandom(), data, error);
    if (!error || (!write && data != 0))
      report_error($sformatf("%s of 0x%03h: pslverr %0d read data 0x%0h, expected pslverr and 0",
                             name, address, error, data));
  endtask

  // Configuration through the staging buffer. The buffer keeps its words across commits, so a
  // word that already holds the wanted value is not written again; this keeps the runs short.
  bit [31:0] stage_shadow [16];
  bit stage_known [16];
  int nodes_written = 0;

  function automatic void forget_stage();
    for (int i = 0; i < 16; i++)
      stage_known[i] = 0;
  endfunction

  task automatic stage_write(int word, bit [31:0] data);
    if (stage_known[word] && stage_shadow[word] == data)
      return;
    apb_write(STAGE + 12'(4 * word), data);
    stage_shadow[word] = data;
    stage_known[word] = 1;
  endtask

  // A read of a staging word between the writes and the commit must leave the buffer alone.
  // Successive nodes read successive words.
  task automatic write_node(bit [7:0] address, bit [511:0] data);
    for (int i = 0; i < 16; i++)
      stage_write(i, data[32*i +: 32]);
    apb_expect(STAGE + 12'(4 * (nodes_written % 16)), 32'hFFFF_FFFF, 0, "STAGE read");
    nodes_written++;
    apb_write(ROOT_COMMIT, {24'b0, address});
    model.root_store[address] = data;
  endtask

  task automatic write_action_word(bit set, int word);
    bit [255:0] data;
    data = model.action_word(set, word);
    for (int i = 0; i < 8; i++)
      stage_write(i, data[32*i +: 32]);
    apb_write(ACTION_COMMIT, {28'b0, set, 3'(word)});
  endtask

  task automatic write_pointers(bit set);
    for (int f = 0; f < 4; f++)
      apb_write(ROOT_PTR + 12'(16 * set + 4 * f), {24'b0, model.root_pointer[set][f]});
    apb_write(DEFAULT_ACTION + 12'(4 * set), {24'b0, model.default_action[set]});
  endtask

  // Rule set load
  task automatic load_set(bit set, int level1_base, int pool_start, bit new_pool);
    root_node_t nodes [$];
    bit [7:0] pointer [4];
    stimulus.build_set(level1_base, pool_start, new_pool, nodes, pointer);
    foreach (nodes[i])
      write_node(nodes[i].address, nodes[i].data);
    for (int f = 0; f < 4; f++)
      model.root_pointer[set][f] = pointer[f];
    for (int r = 0; r < 256; r++)
      model.action_table[set][r] = 8'($urandom());
    // The sets get different default actions, so a miss shows which set a key took
    do
      model.default_action[set] = 8'($urandom());
    while (model.default_action[set] == model.default_action[!set]);
    foreach (stimulus.action_words[i])
      write_action_word(set, stimulus.action_words[i]);
    if (trace)
      $display("TRACE set %0d loaded, rules %p in action words %p", set, stimulus.rule_pool, stimulus.action_words);
    write_pointers(set);
  endtask

  task automatic set_ruleset(bit select);
    ruleset_old = ruleset_select;
    ruleset_new = select;
    switch_seen = 0;
    ruleset_window = 1;
    apb_write(RULESET, {31'b0, select});
    ruleset_select = select;
    ruleset_window = 0;
  endtask

  // DRAINED poll after a switch
  task automatic wait_drained(bit old_set);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, data);
      polls++;
      if (polls > 200) begin
        report_error("STATUS.DRAINED never set after a rule-set switch");
        finish_run();
      end
    end while (!data[2]);
    // A key taken during the RULESET write is judged when its result shows which set it took
    foreach (expected[i])
      if (expected[i].either_set)
        expected[i].drained_seen = 1;
      else if (expected[i].rule_set[0] == old_set)
        report_error($sformatf("STATUS.DRAINED read as 1 while key %0d of set %0d has no result yet",
                               expected[i].index, old_set));
  endtask

  // Requests issued before the write has taken effect may still use the old limit
  task automatic set_bank_limit(int limit);
    bank_limit_old = bank_limit;
    bank_limit_window_until = 64'h7FFF_FFFF_FFFF_FFFF;
    bank_limit = limit;
    apb_write(BANK_LIMIT, 32'(limit));
    bank_limit_window_until = cycle + 20;
  endtask

  task automatic set_port_map(bit [15:0] map, longint window);
    port_map_old = port_map;
    port_map_window_until = 64'h7FFF_FFFF_FFFF_FFFF;
    port_map = map;
    apb_write(PORT_MAP, {16'b0, map});
    port_map_window_until = cycle + window;
  endtask

  task automatic enable();
    key_ready_must_be_low = 0;
    apb_write(CTRL, 1);
  endtask

  task automatic check_counters();
    apb_expect(DROPPED, 32'hFFFF_FFFF, saturated(expected_dropped), "DROPPED");
    apb_expect(FABRIC_ERRORS, 32'hFFFF_FFFF, saturated(expected_fabric_errors), "FABRIC_ERRORS");
  endtask

  function automatic bit [31:0] saturated(int count);
    return count > 32'hFFFF ? 32'hFFFF : 32'(count);
  endfunction

  // IDLE must read 0 while many keys are in the engine all through the read
  task automatic check_busy_status();
    bit [31:0] data;
    bit busy;
    busy = expected.size() > 20;
    apb_read(STATUS, data);
    if (busy && expected.size() > 20 && data[0])
      report_error("STATUS.IDLE set while keys are in the engine");
  endtask

  task automatic check_idle_status();
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h5, "STATUS (IDLE, CORE_RESET, DRAINED)");
  endtask

  // Reset values
  task automatic check_reset_values();
    apb_expect(CTRL, 32'hFFFF_FFFF, 0, "CTRL after reset");
    apb_expect(RULESET, 32'hFFFF_FFFF, 0, "RULESET after reset");
    apb_expect(BANK_LIMIT, 32'hFFFF_FFFF, 8, "BANK_LIMIT after reset");
    apb_expect(PORT_MAP, 32'hFFFF_FFFF, 32'(PORT_MAP_DEFAULT), "PORT_MAP after reset");
    apb_expect(ROOT_PTR, 32'hFFFF_FFFF, 0, "ROOT_PTR_0_0 after reset");
    apb_expect(ROOT_PTR + 12'h01C, 32'hFFFF_FFFF, 0, "ROOT_PTR_1_3 after reset");
    apb_expect(DEFAULT_ACTION, 32'hFFFF_FFFF, 0, "DEFAULT_ACTION0 after reset");
    apb_expect(DEFAULT_ACTION + 4, 32'hFFFF_FFFF, 0, "DEFAULT_ACTION1 after reset");
    apb_expect(FABRIC_ERRORS, 32'hFFFF_FFFF, 0, "FABRIC_ERRORS after reset");
  endtask

  task automatic check_configuration();
    apb_expect(CTRL, 32'hFFFF_FFFF, 1, "CTRL");
    apb_expect(RULESET, 32'hFFFF_FFFF, 32'(ruleset_select), "RULESET");
    apb_expect(BANK_LIMIT, 32'hFFFF_FFFF, 32'(bank_limit), "BANK_LIMIT");
    apb_expect(PORT_MAP, 32'hFFFF_FFFF, 32'(port_map), "PORT_MAP");
    for (int s = 0; s < 2; s++) begin
      for (int f = 0; f < 4; f++)
        apb_expect(ROOT_PTR + 12'(16 * s + 4 * f), 32'hFFFF_FFFF, 32'(model.root_pointer[s][f]),
                   $sformatf("ROOT_PTR_%0d_%0d", s, f));
      apb_expect(DEFAULT_ACTION + 12'(4 * s), 32'hFFFF_FFFF, 32'(model.default_action[s]),
                 $sformatf("DEFAULT_ACTION%0d", s));
    end
  endtask

  // Core reset pin, with the fabric paused first so that no response is split by the reset
  task automatic core_reset_assert();
    pause_fabric();
    core_reset_pin();
  endtask

  task automatic pause_fabric();
    fabric_hold = 1;
    while (!fabric_beats_idle())
      @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic core_reset_pin();
    @(posedge clk);
    #(drive_delay);
    rst_n = 0;
    reset_window_start = cycle + 3;
    reset_window_end = 64'h7FFF_FFFF_FFFF_FFFF;
    key_ready_low_from = cycle + 3;
    key_ready_must_be_low = 1;
    protocol_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    responses_stale = 1;
    forget_stage();
    expected_dropped = 0;
    expected_fabric_errors = 0;
    bank_limit = 8;
    port_map = PORT_MAP_DEFAULT;
    ruleset_select = 0;
    fork
      begin
        wait_cycles(8);
        fabric_hold = 0;
      end
    join_none
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    reset_window_end = cycle + 2;
    protocol_check_from = cycle + 8;
  endtask

  // Software waits for CORE_RESET to fall before any access that needs the core
  task automatic wait_core_running();
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, data);
      polls++;
      if (polls > 50) begin
        report_error("STATUS.CORE_RESET still set 50 reads after the core reset ended");
        finish_run();
      end
    end while (data[1]);
  endtask

  function automatic bit fabric_beats_idle();
    for (int p = 0; p < 4; p++)
      if (beat_state[p] != 0)
        return 0;
    return 1;
  endfunction

  // Stale response drain
  task automatic drain_stale_responses();
    while (!fabric_empty())
      @(negedge clk);
    wait_cycles(20);
    responses_stale = 0;
  endtask

  // The design's assertions are off until the reset pin's low level has reached every register.
  // Its resets are synchronous, so before that its state is undefined (a netlist simulation that
  // starts every register at one has full near stages and released resets at the first edge); from
  // then on each assertion's own disable condition covers the resets.
  task automatic power_up();
    $assertoff;
    rst_n = 0;
    presetn = 0;
    repeat (8) @(posedge pclk);
    $asserton;
    #1ns;
    presetn = 1;
    @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    repeat (10) @(posedge clk);
    protocol_check_from = cycle + 2;
    bench_live = 1;
    wait_cycles(4);
  endtask

  task automatic start_default(int keys_interval);
    load_set(0, SET0_LEVEL1, SET0_POOL, 1);
    enable();
    key_interval = keys_interval;
  endtask

  task automatic keep_sending();
    keys_target = 1000000;
    key_source_on = 1;
  endtask

  task automatic stop_sending();
    keys_target = keys_offered;
  endtask

  task automatic finish_checks();
    wait_idle();
    check_counters();
    check_idle_status();
    if (results_seen + keys_discarded != keys_accepted)
      report_error($sformatf("%0d results for %0d keys, %0d discarded by a core reset",
                             results_seen, keys_accepted, keys_discarded));
    if (fetches_outstanding != 0)
      report_error($sformatf("%0d fetches never answered", fetches_outstanding));
    if (keys_discarded == 0 && fetches_issued != expected_fetches)
      report_error($sformatf("%0d line fetches for keys that need %0d", fetches_issued, expected_fetches));
  endtask

  // Runs
  task automatic run_workload();
    real interval;
    rsp_ready_always = 1;
    start_default(1);
    send_keys(1400);
    // Results leave in waves of about 64 keys every 256 cycles, so the difference of two result
    // times reads the phase of a wave as well as the rate. We take the slope of a least-squares
    // fit over every result of the steady window instead, which averages the waves out.
    interval = result_slope(300, 1299);
    $display("FIGURE key_interval_cycles %0.3f", interval);
    // Gross loss of rate only; the target itself is judged from the figure
    if (interval > 5.0)
      report_error($sformatf("key interval %0.3f cycles", interval));
    finish_checks();
  endtask

  // Least-squares slope of result cycle over result number
  function automatic real result_slope(int first, int last);
    real count;
    real mean_number;
    real mean_cycle;
    real covariance;
    real variance;
    count = real'(last - first + 1);
    mean_number = real'(first + last) / 2.0;
    mean_cycle = 0.0;
    for (int i = first; i <= last; i++)
      mean_cycle += real'(result_cycle[i]) / count;
    covariance = 0.0;
    variance = 0.0;
    for (int i = first; i <= last; i++) begin
      covariance += (real'(i) - mean_number) * (real'(result_cycle[i]) - mean_cycle);
      variance += (real'(i) - mean_number) * (real'(i) - mean_number);
    end
    return covariance / variance;
  endfunction

  task automatic run_latency();
    check_reset_values();
    apb_expect(DROPPED, 32'hFFFF_FFFF, 0, "DROPPED after reset");

    // Register map edges
    apb_expect_error(0, 12'h01C, "read of unmapped offset");
    apb_expect_error(1, 12'h048, "write of unmapped offset");
    apb_expect_error(0, 12'h07C, "read of unmapped offset");
    apb_expect_error(1, 12'h0C8, "write of unmapped offset");
    apb_expect_error(0, 12'hFFC, "read of unmapped offset");
    apb_expect(STAGE + 12'h14, 32'hFFFF_FFFF, 0, "STAGE_5 read");
    apb_expect(ROOT_COMMIT, 32'hFFFF_FFFF, 0, "ROOT_COMMIT read");
    apb_expect(ACTION_COMMIT, 32'hFFFF_FFFF, 0, "ACTION_COMMIT read");
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 32'hFFFF_FFFF, 0, "CTRL after writing 0xFFFFFFFE");
    apb_write(RULESET, 32'hFFFF_FFFE);
    apb_expect(RULESET, 32'hFFFF_FFFF, 0, "RULESET after writing 0xFFFFFFFE");
    apb_write(PORT_MAP, 32'hA5A5_1B1B);
    apb_expect(PORT_MAP, 32'hFFFF_FFFF, 32'h1B1B, "PORT_MAP after writing 0xA5A51B1B");
    apb_write(PORT_MAP, 32'(PORT_MAP_DEFAULT));
    apb_write(DEFAULT_ACTION + 12'h007, 32'hFFFF_FFA5);
    apb_expect(DEFAULT_ACTION + 12'h005, 32'hFFFF_FFFF, 32'hA5, "DEFAULT_ACTION1 through paddr[1:0] set");
    apb_write(ROOT_PTR + 12'h014, 32'hFFFF_FF5A);
    apb_expect(ROOT_PTR + 12'h014, 32'hFFFF_FFFF, 32'h5A, "ROOT_PTR_1_1 after writing 0xFFFFFF5A");
    apb_write(BANK_LIMIT, 32'hFFFF_FFFF);
    apb_expect(BANK_LIMIT, 32'hFFFF_FFFF, 32'h3F, "BANK_LIMIT after writing all ones");
    apb_write(BANK_LIMIT, 8);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h5, "STATUS after a write to it");

    rsp_ready_always = 1;
    start_default(1);
    measure_latency = 1;
    for (int k = 0; k < 12; k++) begin
      send_keys(1);
      wait_cycles(20);
    end
    measure_latency = 0;
    $display("FIGURE key_to_request_cycles %0d", key_to_request_max);
    $display("FIGURE response_to_request_cycles %0d", response_to_request_max);
    if (key_to_request_samples < 12 || response_to_request_samples < 24)
      report_error($sformatf("latency seen on %0d keys and %0d responses only",
                             key_to_request_samples, response_to_request_samples));
    if (key_to_request_max > 9)
      report_error($sformatf("key to first request takes %0d cycles, at most 9 allowed", key_to_request_max));
    if (response_to_request_max > 5)
      report_error($sformatf("response to dependent request takes %0d cycles, at most 5 allowed",
                             response_to_request_max));
    finish_checks();
  endtask

  task automatic run_portmap();
    load_set(0, SET0_LEVEL1, SET0_POOL, 1);
    // Slices 0 to 3 on port 0, port 1 unused
    set_port_map(16'hFA00, 0);
    misroute_percent = 10;
    enable();
    key_interval = 1;
    send_keys(200);
    check_counters();
    // Every slice on port 3
    set_port_map(16'hFFFF, 0);
    send_keys(100);
    // Pairs {0,1} and {6,7} on port 1, then two changes in mid-traffic, which make two ports
    // answer one slice for a while
    set_port_map(16'h5F05, 0);
    keep_sending();
    wait_keys(keys_accepted + 130);
    set_port_map(16'h50AF, 40);
    wait_keys(keys_accepted + 130);
    set_port_map(PORT_MAP_DEFAULT, 40);
    wait_keys(keys_accepted + 100);
    stop_sending();
    finish_checks();
  endtask

  task automatic run_samefield();
    rsp_ready_always = 1;
    start_default(4);
    stimulus.field_fixed[0] = 1;
    stimulus.field_fixed_value[0] = 32'h0A01_0203;
    send_keys(400);
    $display("%s: one key per %0.2f cycles with F0 fixed", test_name,
             real'(result_cycle[379] - result_cycle[19]) / 360.0);
    stimulus.field_fixed[0] = 0;
    stimulus.field_fixed[3] = 1;
    stimulus.field_fixed_value[3] = 32'h0007_1234;
    send_keys(400);
    finish_checks();
  endtask

  task automatic run_dport();
    stimulus.setup_port_mode();
    check_port_intent = 1;
    rsp_ready_always = 1;
    start_default(2);
    send_keys(500);
    finish_checks();
  endtask

  // Rule-set switches in mid-traffic, each old set rewritten once DRAINED is seen
  task automatic run_switch();
    rsp_ready_always = 1;
    load_set(0, SET0_LEVEL1, SET0_POOL, 1);
    load_set(1, SET1_LEVEL1, SET0_POOL, 0);
    enable();
    key_interval = 2;
    keep_sending();
    wait_keys(300);
    set_ruleset(1);
    wait_drained(0);
    check_busy_status();
    key_interval = 6;
    load_set(0, SET0_LEVEL1_OTHER, SET0_POOL, 0);
    key_interval = 1;
    wait_cycles(300);
    set_ruleset(0);
    wait_drained(1);
    wait_keys(keys_accepted + 100);
    stop_sending();
    finish_checks();
    $display("%s: %0d keys taken during a RULESET write with different results in the two sets",
             test_name, window_keys);
  endtask

  // Root nodes and action words of the idle set written while the selected set is busy
  task automatic run_root_write();
    rsp_ready_always = 1;
    start_default(4);
    keep_sending();
    wait_keys(100);
    load_set(1, SET1_LEVEL1, SET1_POOL, 1);
    key_interval = 2;
    set_ruleset(1);
    wait_drained(0);
    key_interval = 4;
    load_set(0, SET0_LEVEL1_OTHER, SET0_POOL, 0);
    set_ruleset(0);
    wait_keys(keys_accepted + 100);
    stop_sending();
    finish_checks();
  endtask

  task automatic run_core_reset();
    rsp_ready_always = 1;
    start_default(1);
    keep_sending();
    wait_keys(300);
    check_busy_status();
    wait_keys(400);

    core_reset_assert();
    $display("%s: %0d fetches held by the fabric at the core reset", test_name, fetches_outstanding);
    if (fetches_outstanding < 50)
      report_error($sformatf("only %0d fetches held by the fabric at the core reset", fetches_outstanding));
    repeat (2) @(posedge pclk);
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h7, "STATUS during the core reset");
    repeat (4) @(posedge pclk);
    core_reset_release();
    wait_core_running();

    drain_stale_responses();
    $display("%s: %0d responses answered after the core reset", test_name, expected_dropped);
    check_reset_values();
    check_counters();
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h5, "STATUS after the core reset");
    write_pointers(0);
    // key_valid is high all along, so a key is taken in the first cycle key_ready allows
    enable();
    wait_cycles(30);
    if (expected.size() == 0)
      report_error("no key taken within 30 cycles of ENABLE");
    wait_keys(keys_accepted + 300);
    stop_sending();
    finish_checks();
  endtask

  task automatic run_apb_reset();
    bit [31:0] data;
    bit error;
    int tries;
    rsp_ready_always = 1;
    load_set(0, SET0_LEVEL1, SET0_POOL, 1);

    // A root commit cut on the bus by an APB reset still completes in the core. F1 of set 0 then
    // starts from the node it wrote, which was never written before.
    root_commit_cut(SPARE_NODE, stimulus.level1_node(SET0_POOL));
    tries = 0;
    do begin
      apb_transfer(1, ROOT_PTR + 12'h004, SPARE_NODE, data, error);
      tries++;
    end while (error && tries < 10);
    if (error)
      report_error("ROOT_PTR_0_1 write refused 10 times after an APB reset");
    model.root_pointer[0][1] = SPARE_NODE;
    enable();
    key_interval = 2;
    keep_sending();
    wait_keys(200);

    // APB reset mid-handshake, then a first-cycle access
    apb_align();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = STAGE;
    apb_pwdata = $urandom();
    @(posedge pclk);
    #1ns;
    apb_penable = 1;
    @(posedge pclk);
    #1ns;
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    stage_known[0] = 0;

    // No access ends while the APB logic is in reset, not even a STATUS read, which the slave
    // serves on its own
    repeat (3) @(posedge pclk);
    #1ns;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = STATUS;
    @(posedge pclk);
    #1ns;
    apb_penable = 1;
    repeat (2) begin
      @(negedge pclk);
      if (apb_pready)
        report_error("apb_pready high while the APB logic is in reset");
    end
    // The read is held while the reset ends. The reset takes two pclk edges through its
    // synchronizer, so the read cannot end at either of them.
    @(posedge pclk);
    #1ns;
    presetn = 1;
    repeat (3) begin
      @(negedge pclk);
      if (apb_pready)
        report_error("apb_pready high before the APB reset has passed its synchronizer");
    end
    tries = 0;
    while (!apb_pready && tries < 50) begin
      @(negedge pclk);
      tries++;
    end
    if (!apb_pready || apb_pslverr)
      report_error($sformatf("STATUS read held across the end of an APB reset: pready %0d pslverr %0d",
                             apb_pready, apb_pslverr));
    @(posedge pclk);
    #1ns;
    apb_psel = 0;
    apb_penable = 0;
    apb_drive_point = $realtime;

    // First-cycle access: refused while the slave still treats the core as in reset, then served
    tries = 0;
    do begin
      apb_transfer(0, ROOT_PTR + 12'h004, 0, data, error);
      tries++;
      if (error && data != 0)
        report_error($sformatf("refused read after an APB reset returns 0x%0h", data));
    end while (error && tries < 10);
    if (error || data != 32'(model.root_pointer[0][1]))
      report_error($sformatf("ROOT_PTR_0_1 reads 0x%0h pslverr %0d after an APB reset, expected 0x%0h",
                             data, error, model.root_pointer[0][1]));
    check_configuration();
    apb_expect(STATUS, 32'hFFFF_FFFA, 0, "STATUS.CORE_RESET after an APB reset");
    wait_keys(keys_accepted + 150);

    // Core reset 2 to 3 ns before the setup edge of an access: the core is in reset before it
    // can see the request, and pclk cannot see CORE_RESET before the access phase, so the
    // handshake starts and must be abandoned with pslverr
    pause_fabric();
    apb_align();
    fork
      apb_transfer(1, DEFAULT_ACTION + 4, 32'h5A, data, error);
      begin
        #6ns;
        core_reset_pin();
      end
    join
    if (!error)
      report_error("access cut by a core reset before the core could see it ends without pslverr");
    repeat (3) @(posedge pclk);
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h7, "STATUS during the core reset");
    apb_expect_error(1, CTRL, "write during the core reset");
    apb_expect_error(0, ROOT_PTR, "read during the core reset");
    apb_expect_error(0, PORT_MAP, "read during the core reset");
    apb_expect_error(1, STAGE + 12'h8, "staging write during the core reset");

    // First-cycle access after the core reset, refused or done
    apb_align();
    fork
      core_reset_release();
      apb_transfer(1, DEFAULT_ACTION, 32'hC3, data, error);
    join
    do
      apb_transfer(0, DEFAULT_ACTION, 0, data, error);
    while (error);
    if (data[7:0] != 8'hC3 && data[7:0] != 8'h00)
      report_error($sformatf("DEFAULT_ACTION0 reads 0x%02h after a write at the end of a core reset", data[7:0]));

    drain_stale_responses();
    check_counters();
    write_pointers(0);
    enable();
    wait_keys(keys_accepted + 200);
    stop_sending();
    finish_checks();
    check_configuration();
  endtask

  // ROOT_COMMIT cut by an APB reset after the core has taken it
  task automatic root_commit_cut(bit [7:0] address, bit [511:0] data);
    for (int i = 0; i < 16; i++)
      stage_write(i, data[32*i +: 32]);
    apb_align();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = ROOT_COMMIT;
    apb_pwdata = {24'b0, address};
    @(posedge pclk);
    #1ns;
    apb_penable = 1;
    repeat (2) @(posedge pclk);
    #1ns;
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    repeat (6) @(posedge pclk);
    #1ns;
    presetn = 1;
    apb_drive_point = $realtime;
    model.root_store[address] = data;
  endtask

  task automatic run_backpressure();
    rsp_ready_always = 1;
    start_default(1);
    key_gap_percent = 30;
    result_ready_percent = 50;
    result_stall_percent_mille = 3;
    req_ready_percent = 60;
    beat_gap_percent = 20;
    // Responses come back out of order
    latency_spread = 150;
    keep_sending();
    wait_keys(300);

    // ENABLE cleared in mid-traffic: key_ready falls and every key taken completes
    apb_write(CTRL, 0);
    key_ready_low_from = cycle + 2;
    key_ready_must_be_low = 1;
    while (expected.size() > 0)
      @(negedge clk);
    wait_cycles(50);
    enable();
    wait_keys(keys_accepted + 300);
    stop_sending();
    finish_checks();
  endtask

  task automatic run_bank_limit();
    rsp_ready_always = 1;
    load_set(0, SET0_LEVEL1, SET0_POOL, 1);
    set_bank_limit(0);
    enable();
    key_interval = 1;

    // Issue order. With the fabric held, eight keys per slice fill every slot and issue. Under
    // limit 0 the fabric then answers, oldest request first, newest first or in slot order with
    // a stride of 11, and each slot turns READY again in the order of its response. Once the
    // limit opens, every slice must issue oldest first in exactly that order. The first two
    // orders try every pair of slots both ways, and the third interleaves them.
    check_issue_order(0);
    check_issue_order(1);
    check_issue_order(2);

    set_bank_limit(0);
    keys_target = keys_offered + 20;
    key_source_on = 1;
    wait_keys(keys_target);
    wait_cycles(300);
    if (expected.size() != 20)
      report_error("results with BANK_LIMIT 0");
    set_bank_limit(1);
    wait_idle();
    send_keys(400);
    set_bank_limit(3);
    send_keys(200);
    run_one_bank();
    finish_checks();
  endtask

  // Set 1 walks all four fields from one level-1 node, and its keys carry one value in every
  // field, so all fetches of a slice meet on one bank. With the fabric held, each slice fills that
  // bank exactly to the limit, and a limit of NUM_SLOTS or more leaves every slot to it.
  task automatic run_one_bank();
    bit [7:0] level1;
    bit [7:0] level2;
    bit [31:0] interval;
    bit [31:0] leaf;
    bit [127:0] key;
    bit [31:0] value;
    load_set(1, SET1_LEVEL1, SET1_POOL, 1);
    for (int f = 1; f < 4; f++)
      model.root_pointer[1][f] = model.root_pointer[1][0];
    write_pointers(1);
    set_ruleset(1);
    wait_drained(0);
    value = stimulus.field_choice(0, 1);
    for (int f = 0; f < 4; f++) begin
      stimulus.field_fixed[f] = 1;
      stimulus.field_fixed_value[f] = value;
    end
    key = stimulus.next_key(1);
    stimulus.populate(key, 1);
    model.walk(key, 1, 0, level1, level2, interval, leaf);

    fabric_hold = 1;
    set_bank_limit(8);
    fill_one_bank(interval, 8);
    set_bank_limit(NUM_SLOTS);
    check_one_bank(interval, NUM_SLOTS);
    // A lowered limit keeps the fetches already out and holds back new ones
    set_bank_limit(2);
    check_one_bank(interval, NUM_SLOTS);
    fabric_hold = 0;
    wait_idle();

    set_bank_limit(63);
    fabric_hold = 1;
    fill_one_bank(interval, NUM_SLOTS);
    fabric_hold = 0;
    wait_idle();
    for (int f = 0; f < 4; f++)
      stimulus.field_fixed[f] = 0;
  endtask

  task automatic check_issue_order(int order);
    int results_before_hold;
    results_before_hold = results_seen;
    fabric_hold = 1;
    set_bank_limit(63);
    send_held_keys(NUM_SLOTS / 4 * 8);
    set_bank_limit(0);
    age_record = 1;
    fabric_order = order;
    fabric_hold = 0;
    while (fetches_outstanding > 0)
      @(negedge clk);
    wait_cycles(20);
    age_record = 0;
    fabric_order = 0;
    if (results_seen != results_before_hold)
      report_error("results with BANK_LIMIT 0");
    age_check = 1;
    set_bank_limit(63);
    wait_idle();
    age_check = 0;
    for (int s = 0; s < 8; s++)
      if (age_order[s].size() != 0)
        report_error($sformatf("slice %0d never issued %0d of its READY slots", s, age_order[s].size()));
  endtask

  task automatic send_held_keys(int count);
    keys_target = keys_offered + count;
    key_source_on = 1;
    wait_keys(keys_target);
    wait_cycles(100);
  endtask

  // Keys until every slot of every slice holds a walk
  task automatic fill_one_bank(bit [31:0] line, int per_slice);
    keys_target = keys_offered + NUM_SLOTS / 4 * 8;
    key_source_on = 1;
    wait_keys(keys_target);
    check_one_bank(line, per_slice);
  endtask

  task automatic check_one_bank(bit [31:0] line, int per_slice);
    wait_cycles(100);
    for (int s = 0; s < 8; s++)
      if (bank_count[s][line[4:0]] != per_slice)
        report_error($sformatf("slice %0d has %0d fetches outstanding on bank %0d with BANK_LIMIT %0d, expected %0d",
                               s, bank_count[s][line[4:0]], line[4:0], bank_limit, per_slice));
  endtask

  task automatic run_errors();
    bit [31:0] data;
    longint clear_start;
    longint clear_end;
    stimulus.error_per_mille = 30;
    start_default(2);
    stray_percent_mille = 15;
    misroute_percent = 10;
    send_keys(600);
    stray_percent_mille = 0;
    wait_idle();

    // A stray to a slot right after the slot's leaf has come back, ahead of the other responses
    // on that port. The slot is free, but still names its context and field, whose bitmap waits
    // for the merge. No key arrives meanwhile, so the slot cannot be taken by a new walk.
    strays_after_leaves = 1;
    for (int i = 0; i < 10; i++)
      send_keys(8);
    strays_after_leaves = 0;

    // Idle strays to any slot
    for (int i = 0; i < 12; i++)
      inject_stray($urandom_range(0, 3), 9'($urandom()), i % 3 == 0);
    wait_idle();
    check_counters();
    $display("%s: %0d error responses, %0d stray responses, %0d lines of which %0d fail", test_name,
             expected_fabric_errors, expected_dropped, model.dram.num(), model.error_line.num());
    if (expected_fabric_errors == 0)
      report_error("no error response was sent");
    apb_write(FABRIC_ERRORS, 0);
    expected_fabric_errors = 0;

    // DROPPED cleared while strays keep coming: it then counts those after the clear, give or
    // take the few cycles a dropped response takes to reach the counter
    stray_percent_mille = 100;
    wait_cycles(200);
    clear_start = cycle;
    apb_write(DROPPED, 0);
    clear_end = cycle;
    wait_cycles(200);
    stray_percent_mille = 0;
    wait_idle();
    apb_read(DROPPED, data);
    if (data < strays_after(clear_end) || data > strays_after(clear_start - 10))
      report_error($sformatf("DROPPED reads %0d after a clear in mid-stream, expected %0d to %0d",
                             data, strays_after(clear_end), strays_after(clear_start - 10)));
    apb_write(DROPPED, 0);
    expected_dropped = 0;
    check_counters();
    send_keys(100);

    // DROPPED runs into saturation. The strays go back to back on every port, each to a slice of
    // that port. FABRIC_ERRORS is the same counter module, and saturating it as well would take
    // another 65,535 fetches.
    for (int i = 0; i < 65600; i++)
      inject_stray(i % 4, {3'(2 * (i % 4) + (i / 4) % 2), 6'($urandom())}, i % 5 == 0);
    wait_idle();
    check_counters();
    apb_write(DROPPED, 0);
    expected_dropped = 0;
    check_counters();
    send_keys(100);
    finish_checks();
  endtask

  function automatic int strays_after(longint from);
    int count;
    count = 0;
    foreach (stray_done[i])
      if (stray_done[i] > from)
        count++;
    return count;
  endfunction

  initial begin
    model = new();
    stimulus = new(model);
    error_count = 0;
    bench_live = 0;
    run_limit = 400000;
    last_progress = 0;
    key_source_on = 0;
    keys_target = 0;
    keys_offered = 0;
    keys_accepted = 0;
    key_interval = 1;
    key_gap_percent = 0;
    next_offer = 0;
    key_pending = 0;
    check_port_intent = 0;
    ruleset_select = 0;
    ruleset_window = 0;
    switch_seen = 0;
    window_keys = 0;
    results_seen = 0;
    keys_discarded = 0;
    result_ready_percent = 100;
    result_stall_percent_mille = 0;
    result_stall_left = 0;
    req_ready_percent = 100;
    stray_percent_mille = 0;
    misroute_percent = 0;
    beat_gap_percent = 0;
    latency_spread = 0;
    latency_slice = -1;
    age_check = 0;
    age_record = 0;
    fabric_order = 0;
    strays_after_leaves = 0;
    rsp_ready_always = 0;
    expected_fetches = 0;
    fetches_issued = 0;
    fabric_hold = 0;
    fetches_outstanding = 0;
    bank_limit = 8;
    bank_limit_old = 8;
    bank_limit_window_until = 0;
    port_map = PORT_MAP_DEFAULT;
    port_map_old = PORT_MAP_DEFAULT;
    port_map_window_until = 0;
    expected_dropped = 0;
    expected_fabric_errors = 0;
    responses_stale = 0;
    responses_served = 0;
    reset_window_start = 64'h7FFF_FFFF_FFFF_FFFF;
    reset_window_end = 0;
    key_ready_low_from = 0;
    key_ready_must_be_low = 0;
    protocol_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    result_waiting = 0;
    request_waiting = 0;
    measure_latency = 0;
    latency_waiting = 0;
    key_to_request_max = 0;
    response_to_request_max = 0;
    key_to_request_samples = 0;
    response_to_request_samples = 0;
    for (int i = 0; i < 512; i++) begin
      outstanding[i] = 0;
      dependent_waiting[i] = 0;
    end
    for (int s = 0; s < 8; s++)
      for (int b = 0; b < 32; b++)
        bank_count[s][b] = 0;
    for (int p = 0; p < 4; p++) begin
      beat_state[p] = 0;
      port_error[p] = 0;
      port_line[p] = 0;
      drive_rsp_data[p] = 0;
      drive_rsp_id[p] = 0;
    end
    forget_stage();
    drive_key_valid = 0;
    drive_key_data = 0;
    drive_result_ready = 0;
    drive_req_ready = 0;
    drive_rsp_valid = 0;
    drive_rsp_last = 0;
    drive_rsp_error = 0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // Each run has its own random stream; +seed picks another one
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($urandom(seed));
    $display("acl_tb: run %s seed %0d", test_name, seed);

    power_up();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "portmap":      run_portmap();
      "samefield":    run_samefield();
      "dport":        run_dport();
      "switch":       run_switch();
      "root_write":   run_root_write();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "backpressure": run_backpressure();
      "bank_limit":   run_bank_limit();
      "errors":       run_errors();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d keys, %0d results, %0d responses, %0d cycles",
             test_name, keys_accepted, results_seen, responses_served, cycle);
    finish_run();
  end

endmodule
