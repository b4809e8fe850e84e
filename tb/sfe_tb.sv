module sfe_tb;

  import sfe_model::*;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h15FE0001;

  localparam int READY = 0;
  localparam int STALL = 1;
  localparam int RANDOM = 2;

  logic clk = 0;
  logic rst_n = 1;
  logic [127:0] s_axis_tdata = '0;
  logic [10:0] s_axis_tuser = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [127:0] egress_data [4];
  wire [8:0] egress_user [4];
  wire [3:0] egress_valid;
  logic [3:0] egress_ready = '0;
  logic tck = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  sfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis0_tdata  (egress_data[0]),
    .m_axis0_tuser  (egress_user[0]),
    .m_axis0_tvalid (egress_valid[0]),
    .m_axis0_tready (egress_ready[0]),
    .m_axis1_tdata  (egress_data[1]),
    .m_axis1_tuser  (egress_user[1]),
    .m_axis1_tvalid (egress_valid[1]),
    .m_axis1_tready (egress_ready[1]),
    .m_axis2_tdata  (egress_data[2]),
    .m_axis2_tuser  (egress_user[2]),
    .m_axis2_tvalid (egress_valid[2]),
    .m_axis2_tready (egress_ready[2]),
    .m_axis3_tdata  (egress_data[3]),
    .m_axis3_tuser  (egress_user[3]),
    .m_axis3_tvalid (egress_valid[3]),
    .m_axis3_tready (egress_ready[3]),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sfe_reference model = new();
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.941176;
  longint cycle = 0;
  int errors = 0;
  bit monitor_on = 0;
  bit finished = 0;

  // clocks

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      sfe_tb_pkg::clock_edges++;
      clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // tck is asynchronous to clk
  initial begin
    #(13.7);
    forever begin
      #20 tck = ~tck;
    end
  end

  // failure and finish

  function void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // fixed latencies
  localparam int FIRST_WRITE_BOUND = 7;
  localparam int PICK_LOOP_BOUND = 1;

  function void check_fixed_latencies();
    if (sfe_tb_pkg::partitions.size() != 8) begin
      fail($sformatf("the SRAMs fall into %0d partitions, expected 8", sfe_tb_pkg::partitions.size()));
    end else if (sfe_tb_pkg::first_write_samples == 0) begin
      fail("no uncontended event reached a bank, so the first write latency was not measured");
    end else begin
      $display("FIGURE first_write_cycles %0d", sfe_tb_pkg::first_write_longest);
      note($sformatf("first bank write %0d to %0d cycles after the partition port (%0d to %0d after the bitmap read), over %0d uncontended events",
                     sfe_tb_pkg::first_write_shortest, sfe_tb_pkg::first_write_longest,
                     sfe_tb_pkg::first_write_shortest - sfe_tb_pkg::PORT_TO_READ_CYCLES,
                     sfe_tb_pkg::first_write_longest - sfe_tb_pkg::PORT_TO_READ_CYCLES, sfe_tb_pkg::first_write_samples));
      if (sfe_tb_pkg::first_write_longest > FIRST_WRITE_BOUND) begin
        fail($sformatf("the first bank write came %0d cycles after the partition port, expected at most %0d",
                       sfe_tb_pkg::first_write_longest, FIRST_WRITE_BOUND));
      end
    end

    if (sfe_tb_pkg::pick_gap_samples == 0) begin
      fail("no event wrote two copies into one bank, so the pick-and-clear loop was not measured");
    end else begin
      $display("FIGURE pick_loop_cycles %0d", sfe_tb_pkg::pick_gap_shortest);
      note($sformatf("two copies of one event into one bank %0d cycles apart at the closest, over %0d pairs",
                     sfe_tb_pkg::pick_gap_shortest, sfe_tb_pkg::pick_gap_samples));
      if (sfe_tb_pkg::pick_gap_shortest > PICK_LOOP_BOUND) begin
        fail($sformatf("the pick-and-clear loop took %0d cycles, expected at most %0d",
                       sfe_tb_pkg::pick_gap_shortest, PICK_LOOP_BOUND));
      end
    end
  endfunction

  function void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    check_fixed_latencies();
    model.summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors + model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(negedge clk) begin
    if (errors + model.errors >= 10) begin
      finish_bench();
    end
  end

  // ingress driver

  typedef struct {
    logic [127:0] data;
    logic [10:0] user;
    bit last;
    int gap;
  } beat_entry;

  beat_entry ingress_queue [$];
  bit ingress_taken = 0;
  bit stream_on = 0;
  int stream_first_instrument = 0;
  int stream_instruments = 1024;
  int stream_read_percent = 0;
  int stream_read_first = 0;
  int stream_read_count = 256;

  function automatic logic [127:0] random_payload();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic beat_entry stream_beat();
    beat_entry beat;
    if ($urandom % 100 < stream_read_percent) begin
      beat.data = '0;
      beat.data[3:0] = 4'd3;
      beat.data[23:16] = stream_read_first + $urandom % stream_read_count;
      beat.user = 11'h401;
      beat.last = 1;
    end else begin
      beat.data = random_payload();
      beat.user = stream_first_instrument + $urandom % stream_instruments;
      beat.last = $urandom;
    end
    beat.gap = 0;
    return beat;
  endfunction

  always @(negedge clk) begin
    if (ingress_taken || !s_axis_tvalid) begin
      beat_entry beat;
      ingress_taken = 0;
      s_axis_tvalid = 0;
      if (ingress_queue.size() > 0 && ingress_queue[0].gap > 0) begin
        ingress_queue[0].gap--;
      end else if (ingress_queue.size() > 0 || stream_on) begin
        if (ingress_queue.size() > 0) begin
          beat = ingress_queue.pop_front();
        end else begin
          beat = stream_beat();
        end
        s_axis_tdata = beat.data;
        s_axis_tuser = beat.user;
        s_axis_tlast = beat.last;
        s_axis_tvalid = 1;
      end
    end
  end

  function automatic void push_beat(logic [127:0] data, logic [10:0] user, bit last, int gap = 0);
    ingress_queue.push_back('{data, user, last, gap});
  endfunction

  function automatic void send_event(int instrument, logic [127:0] payload, int gap = 0);
    push_beat(payload, instrument[9:0], $urandom, gap);
  endfunction

  function automatic logic [127:0] write_command(int partition, int word);
    logic [127:0] command;
    command = random_payload();
    command[3:0] = (partition < 0) ? 4'd2 : 4'd1;
    command[6:4] = partition;
    command[15:8] = word;
    return command;
  endfunction

  // partition -1 writes every partition
  function automatic void send_write(int partition, int word, logic [127:0] data, int gap = 0);
    push_beat(write_command(partition, word), {1'b1, 9'($urandom), 1'b1}, 0, gap);
    push_beat(data, {1'b1, 9'($urandom), 1'b0}, 1);
  endfunction

  function automatic logic [127:0] read_command(int consumer);
    logic [127:0] command;
    command = random_payload();
    command[3:0] = 4'd3;
    command[23:16] = consumer;
    return command;
  endfunction

  function automatic void send_read(int consumer, int gap = 0);
    push_beat(read_command(consumer), {1'b1, 9'($urandom), 1'b1}, 1, gap);
  endfunction

  task automatic wait_sent(int limit = 20000);
    while (ingress_queue.size() > 0 || s_axis_tvalid) begin
      @(negedge clk);
      limit--;
      if (limit == 0) begin
        fail("ingress stopped accepting beats");
        finish_bench();
      end
    end
  endtask

  // egress readiness

  int ready_mode [4] = '{READY, READY, READY, READY};
  int ready_percent [4] = '{100, 100, 100, 100};

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      case (ready_mode[k])
        READY: egress_ready[k] = 1;
        STALL: egress_ready[k] = 0;
        default: egress_ready[k] = ($urandom % 100) < ready_percent[k];
      endcase
    end
  end

  function automatic void set_ready(int mode);
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = mode;
    end
  endfunction

  // monitor

  longint accept_count = 0;
  longint egress_count [4] = '{0, 0, 0, 0};
  longint egress_copy_count = 0;
  longint last_accept_cycle = 0;
  longint last_egress_cycle = 0;
  longint first_ready_cycle = 0;
  longint reset_release_cycle = 0;
  real last_accept_ns = 0.0;
  real last_egress_ns = 0.0;
  bit stability_off = 0;
  bit record_accepts = 0;
  longint accept_cycles [$];
  bit quiet_expected = 0;
  longint reset_quiet_until = -1;
  longint copies_from = 0;
  longint replies_from = 0;
  longint reset_low_cycle = 0;
  longint first_copy_cycles = -1;
  bit copy_after_reset = 0;
  bit ready_seen = 0;
  logic [3:0] held_valid = '0;
  logic [127:0] held_data [4];
  logic [8:0] held_user [4];

  always @(posedge clk) begin
    bit quiet;
    cycle++;
    if (monitor_on && !finished) begin
      // the synchronizer takes two cycles and the core then stays in reset
      // for 32. no credit returns before 290 cycles after the release, and a
      // copy then needs a bitmap write, an event issued after it, seven steps
      // to its bank and six edges from the bank read to the port. a reply
      // needs its read issued and five edges through the partition ports,
      // the merger and the output buffer.
      if (!rst_n) begin
        reset_quiet_until = cycle + 2 + 32;
        copies_from = cycle + 290 + 1 + 7 + 6;
        replies_from = cycle + 290 + 5;
        reset_low_cycle = cycle;
        copy_after_reset = 0;
        ready_seen = 0;
      end
      quiet = !rst_n || cycle <= reset_quiet_until || quiet_expected;

      if (s_axis_tready && quiet) begin
        fail($sformatf("s_axis_tready high while the core is in %0s", quiet_expected ? "BIST" : "reset"));
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (!quiet) begin
          model.ingress(s_axis_tdata, s_axis_tuser, s_axis_tlast, cycle);
        end
        ingress_taken = 1;
        accept_count++;
        last_accept_cycle = cycle;
        last_accept_ns = $realtime;
        if (record_accepts) begin
          accept_cycles.push_back(cycle);
        end
      end
      if (s_axis_tready && !ready_seen) begin
        ready_seen = 1;
        first_ready_cycle = cycle;
      end

      for (int k = 0; k < 4; k++) begin
        if (egress_valid[k] && quiet) begin
          fail($sformatf("m_axis%0d_tvalid high while the core is in reset or BIST", k));
        end else if (held_valid[k] && !stability_off && !(egress_valid[k] && egress_data[k] == held_data[k] && egress_user[k] == held_user[k])) begin
          fail($sformatf("m_axis%0d changed or dropped a beat that was not taken", k));
        end
        if (egress_valid[k] && egress_ready[k] && !quiet) begin
          if (egress_user[k][8] ? cycle < replies_from : cycle < copies_from) begin
            fail($sformatf("m_axis%0d sent a %0s %0d cycles after the core reset, before the first bus credit could return",
                           k, egress_user[k][8] ? "reply" : "copy", cycle - reset_low_cycle));
          end
          if (!egress_user[k][8] && !copy_after_reset) begin
            copy_after_reset = 1;
            first_copy_cycles = cycle - reset_low_cycle;
          end
          model.egress(k, egress_data[k], egress_user[k], cycle);
          egress_count[k]++;
          if (!egress_user[k][8]) begin
            egress_copy_count++;
          end
          last_egress_cycle = cycle;
          last_egress_ns = $realtime;
        end
        held_valid[k] = egress_valid[k] && !egress_ready[k] && !quiet;
        held_data[k] = egress_data[k];
        held_user[k] = egress_user[k];
      end
    end
  end

  // after 400 silent cycles whatever is still outstanding counts as dropped
  task automatic wait_quiet(int limit = 30000);
    set_ready(READY);
    wait_sent(limit);
    forever begin
      @(negedge clk);
      if (model.outstanding() == 0) begin
        break;
      end
      if (cycle - last_egress_cycle > 400 && cycle - last_accept_cycle > 400) begin
        break;
      end
      limit--;
      if (limit == 0) begin
        fail("egress did not drain");
        finish_bench();
      end
    end
    repeat (32) @(negedge clk);
    model.resolve_all();
  endtask

  // resets

  task automatic core_reset(int cycles = 2);
    @(negedge clk);
    rst_n = 0;
    monitor_on = 1;
    model.core_reset();
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    reset_release_cycle = cycle;
  endtask

  logic [3:0] current_ir = IDCODE;
  bit tap_in_reset = 0;

  // a test reset clears the run bit, so the core may leave BIST at once.
  task automatic test_reset();
    @(negedge tck);
    trst_n = 0;
    quiet_expected = 0;
    @(negedge tck);
    trst_n = 1;
    tms = 1;
    tap_in_reset = 1;
    current_ir = IDCODE;
  endtask

  task automatic wait_ready_after_reset();
    int limit = 2000;
    while (!ready_seen) begin
      @(negedge clk);
      limit--;
      if (limit == 0) begin
        fail("s_axis_tready did not rise after reset");
        finish_bench();
      end
    end
  endtask

  // test access port

  longint update_cycle = 0;
  longint capture_cycle = 0;

  // the TAP leaves Test-Logic-Reset on the first falling edge after a
  // test reset, since trst_n is released while tms is high.
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    if (tap_in_reset) begin
      tap_in_reset = 0;
      @(negedge tck);
      tms = 0;
      @(posedge tck);
    end
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // both scans return on the falling edge of Update, where the register
  // takes its new value, with tms already low for Run-Test/Idle.
  task automatic ir_scan(logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], captured[i]);
    end
    tap_step(1, 0, unused);
    @(negedge tck);
    tms = 0;
    current_ir = instruction;
  endtask

  task automatic dr_scan(int length, logic [31:0] value, output logic [31:0] captured);
    bit unused;
    captured = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], captured[i]);
    end
    tap_step(1, 0, unused);
    @(negedge tck);
    update_cycle = cycle;
    tms = 0;
  endtask

  task automatic select_ir(logic [3:0] instruction);
    logic [3:0] captured;
    if (current_ir != instruction) begin
      ir_scan(instruction, captured);
      if (captured != 4'b0001) begin
        fail($sformatf("instruction register captured %b, expected 0001", captured));
      end
    end
  endtask

  // a short read shifts ones in, so BYPASS and BIST_CONTROL read as ones.
  task automatic check_idcode(string when, int length = 32);
    logic [31:0] captured;
    logic [31:0] mask;
    mask = (length == 32) ? '1 : (32'h1 << length) - 1;
    dr_scan(length, '1, captured);
    if ((captured & mask) != (IDCODE_VALUE & mask)) begin
      fail($sformatf("IDCODE read %h %s, expected %h", captured & mask, when, IDCODE_VALUE & mask));
    end
  endtask

  task automatic bist_run(bit run);
    logic [31:0] captured;
    select_ir(BIST_CONTROL);
    dr_scan(1, {31'b0, run}, captured);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [31:0] captured;
    select_ir(BIST_STATUS);
    dr_scan(16, 32'h0, captured);
    status = captured[15:0];
  endtask

  task automatic bist_wait_done(output logic [15:0] status, input int limit = 8);
    forever begin
      bist_status(status);
      if (status[15:8] == 8'hFF) begin
        break;
      end
      if (status != 16'h0) begin
        fail($sformatf("BIST status %h before every partition is done, expected zero", status));
      end
      limit--;
      if (limit == 0) begin
        fail("BIST did not finish");
        finish_bench();
      end
      repeat (1000) @(negedge clk);
    end
  endtask

  // march c- takes 2,560 cycles. the run bit reaches the partitions within a
  // few cycles and the done word reaches the TAP in two tck cycles, about 85
  // cycles of clk, so done is never captured before 2,560 cycles after the
  // run bit is updated and always by 2,720. a capture lands 106 to 149
  // cycles after its scan starts, so the scan starts 150 cycles early.
  task automatic bist_check_time(longint run_cycle, int after, logic [15:0] expected);
    logic [15:0] status;
    select_ir(BIST_STATUS);
    while (cycle < run_cycle + after - 150) begin
      @(negedge clk);
    end
    bist_status(status);
    if (capture_cycle - run_cycle < 2560 ? status != 16'h0 : capture_cycle - run_cycle >= 2720 && status != expected) begin
      fail($sformatf("BIST status %h captured %0d cycles after the run bit was set, expected %h", status,
                     capture_cycle - run_cycle, capture_cycle - run_cycle < 2560 ? 16'h0 : expected));
    end
    if (capture_cycle - run_cycle < after - 150 || capture_cycle - run_cycle > after) begin
      fail($sformatf("BIST status captured %0d cycles after the run bit was set, outside its window", capture_cycle - run_cycle));
    end
  endtask

  // enters BIST while traffic may be flowing. beats taken in the first
  // cycles after the run bit changes are allowed while it crosses into clk.
  task automatic enter_bist();
    bist_run(1);
    stability_off = 1;
    repeat (8) @(negedge clk);
    quiet_expected = 1;
    stability_off = 0;
    model.core_reset();
  endtask

  task automatic leave_bist();
    bist_run(0);
    quiet_expected = 0;
  endtask

  // measurements

  function automatic real cycles_per_event(int first, int last);
    if (accept_cycles.size() <= last) begin
      return 0.0;
    end
    return real'(accept_cycles[last] - accept_cycles[first]) / real'(last - first);
  endfunction

  function automatic void check_rate(string name, real measured, real lowest, real highest);
    string intervals;
    intervals = "";
    for (int i = 1; i < accept_cycles.size(); i++) begin
      intervals = {intervals, $sformatf(" %0d", accept_cycles[i] - accept_cycles[i - 1])};
    end
    note($sformatf("%s, acceptance intervals:%s", name, intervals));
    $display("FIGURE %s %0.2f", name, measured);
    if (measured > highest + 0.01) begin
      fail($sformatf("%s is %0.2f cycles, expected at most %0.0f", name, measured, highest));
    end
    if (measured < lowest - 0.01) begin
      fail($sformatf("%s is %0.2f cycles, below %0.0f, so the measurement missed the steady state", name, measured, lowest));
    end
  endfunction

  function automatic void check_backlog(int lowest);
    int accepted;
    accepted = 1;
    while (accepted < accept_cycles.size() && accept_cycles[accepted] - accept_cycles[accepted - 1] <= 4) begin
      accepted++;
    end
    $display("FIGURE events_before_stall %0d", accepted);
    if (accepted < lowest) begin
      fail($sformatf("the ingress stalled after %0d events with every partition slowed, expected at least %0d", accepted, lowest));
    end
  endfunction

  function automatic void check_memories();
    int found;
    if (sfe_tb_pkg::memory_paths.size() != 40) begin
      fail($sformatf("%0d SRAM instances, expected 40", sfe_tb_pkg::memory_paths.size()));
    end
    for (int p = 0; p < 8; p++) begin
      found = 0;
      foreach (sfe_tb_pkg::memory_paths[i]) begin
        if (sfe_tb_pkg::contains(sfe_tb_pkg::memory_paths[i], $sformatf("partition%0d", p))) begin
          found++;
        end
      end
      if (found != 5) begin
        fail($sformatf("partition%0d holds %0d SRAM instances, expected 5", p, found));
      end
    end
  endfunction

  function automatic logic [31:0] mask_by_position(logic [3:0] positions);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = positions[j % 4];
    end
    return mask;
  endfunction

  // random traffic

  int traffic_instruments = 96;
  int traffic_gap = 16;
  int traffic_hot_percent = 0;

  function automatic logic [127:0] sparse_word();
    return random_payload() & random_payload() & random_payload() & random_payload();
  endfunction

  function automatic void send_malformed();
    int kind;
    int opcode;
    kind = $urandom % 6;
    case (kind)
      0: begin
        opcode = 4 + $urandom % 12;
        if ($urandom % 2) begin
          opcode = 0;
        end
        push_beat({random_payload()} & ~128'hF | 128'(opcode), {1'b1, 9'($urandom), 1'b1}, 0);
        push_beat(random_payload(), {1'b1, 9'($urandom), 1'b0}, 1);
      end
      1: begin
        push_beat(write_command($urandom % 2 ? -1 : $urandom % 8, $urandom % 24), {1'b1, 9'($urandom), 1'b1}, 1);
      end
      2: begin
        push_beat(write_command($urandom % 8, $urandom % 24), {1'b1, 9'($urandom), 1'b1}, 0);
        push_beat(sparse_word(), {1'b1, 9'($urandom), 1'b0}, 0);
        push_beat(sparse_word(), {1'b1, 9'($urandom), 1'b0}, 1);
      end
      3: begin
        push_beat(read_command($urandom % 256), {1'b1, 9'($urandom), 1'b1}, 0);
        push_beat(random_payload(), {1'b1, 9'($urandom), 1'b0}, 1);
      end
      4: begin
        push_beat(write_command($urandom % 8, $urandom % 24), {1'b1, 9'($urandom), 1'b1}, 0);
        send_read($urandom % 256);
      end
      default: begin
        push_beat(read_command($urandom % 256), {1'b1, 9'($urandom), 1'b0}, $urandom);
      end
    endcase
  endfunction

  task automatic random_traffic(int cycles, int read_percent = 6, int config_percent = 6, int malformed_percent = 2);
    longint stop;
    int choice;
    stop = cycle + cycles;
    while (cycle < stop && !finished) begin
      while (ingress_queue.size() > 2 && cycle < stop) begin
        @(negedge clk);
      end
      if (cycle >= stop) begin
        break;
      end
      choice = $urandom % 100;
      if (choice < read_percent) begin
        send_read($urandom % 256, $urandom % traffic_gap);
      end else if (choice < read_percent + config_percent) begin
        send_write(($urandom % 4 == 0) ? -1 : $urandom % 8, $urandom % (traffic_instruments / 4), sparse_word(), $urandom % traffic_gap);
      end else if (choice < read_percent + config_percent + malformed_percent) begin
        send_malformed();
      end else begin
        send_event(($urandom % 100 < traffic_hot_percent) ? $urandom % 4 : $urandom % traffic_instruments, random_payload(),
                   ($urandom % 4 == 0) ? 0 : $urandom % traffic_gap);
      end
    end
  endtask

  int background_cycles = 0;
  bit background_busy = 0;

  always begin
    @(negedge clk);
    if (background_cycles > 0) begin
      random_traffic(background_cycles);
      background_cycles = 0;
      background_busy = 0;
    end
  end

  function automatic void start_traffic(int cycles);
    background_cycles = cycles;
    background_busy = 1;
  endfunction

  task automatic wait_traffic();
    while (background_busy) begin
      @(negedge clk);
    end
  endtask

  bit stall_changes_on = 0;

  always begin
    @(negedge clk);
    if (stall_changes_on) begin
      repeat (50 + $urandom % 250) @(negedge clk);
      if (stall_changes_on) begin
        for (int k = 0; k < 4; k++) begin
          case ($urandom % 8)
            0, 1, 2, 3: ready_mode[k] = READY;
            4, 5: begin
              ready_mode[k] = RANDOM;
              ready_percent[k] = 20 + $urandom % 70;
            end
            default: ready_mode[k] = STALL;
          endcase
        end
      end
    end
  end

  task automatic load_random_bitmaps(int packets);
    for (int i = 0; i < packets; i++) begin
      send_write(($urandom % 4 == 0) ? -1 : $urandom % 8, $urandom % (traffic_instruments / 4), sparse_word());
    end
    wait_sent();
  endtask

  task automatic read_all_counters();
    for (int c = 0; c < 256; c++) begin
      send_read(c);
    end
    wait_quiet();
  endtask

  // clear-bitmap probe
  task automatic probe_traffic();
    int word;
    word = $urandom % 256;
    send_event($urandom % 1024, random_payload());
    send_write(-1, word, sparse_word() | sparse_word());
    for (int i = 0; i < 4; i++) begin
      send_event(4 * word + i, random_payload());
    end
    send_write(-1, word, '0);
    wait_quiet();
  endtask

  // The bitmap write is followed by 32 idle cycles, so the event meets no contention in any
  // partition, and with 32 copies in each partition some bank takes copies in consecutive cycles.
  task automatic fixed_latency_event();
    note("one event to every consumer of an idle engine");
    send_write(-1, 254, {96'b0, 32'hFFFFFFFF});
    wait_sent();
    repeat (32) @(negedge clk);
    send_event(1016, random_payload());
    wait_quiet();
  endtask

  // tests

  task automatic test_workload();
    longint first_event_cycle;
    longint first_egress_cycle;
    longint steady_from;
    longint steady_to;
    longint count_from;
    real first_event_ns;
    real first_egress_ns;
    real steady_from_ns;
    real steady_to_ns;
    real rate;
    longint idle_latency;

    // the idle latency leaves the drain's wait out of the ring fill figure.
    // the reset afterwards levels the rings again.
    note("one copy per partition through an idle engine");
    send_write(-1, 255, {32'h1, 96'b0});
    send_event(1023, random_payload());
    wait_quiet();
    count_from = egress_copy_count;
    send_event(1023, random_payload());
    wait_sent();
    first_event_cycle = last_accept_cycle;
    while (egress_copy_count == count_from) begin
      @(negedge clk);
    end
    idle_latency = last_egress_cycle - first_event_cycle;
    $display("FIGURE idle_latency_cycles %0d", idle_latency);
    wait_quiet();
    core_reset();
    wait_ready_after_reset();

    for (int w = 0; w < 256; w++) begin
      send_write(-1, w, '1);
    end
    wait_sent();
    repeat (8) @(negedge clk);

    count_from = accept_count;
    stream_on = 1;
    while (accept_count == count_from) begin
      @(negedge clk);
    end
    first_event_cycle = last_accept_cycle;
    first_event_ns = last_accept_ns;

    count_from = egress_copy_count;
    for (int i = 0; i < 4000 && egress_copy_count == count_from; i++) begin
      @(negedge clk);
    end
    first_egress_cycle = last_egress_cycle;
    first_egress_ns = last_egress_ns;
    $display("FIGURE ring_fill_cycles %0d", first_egress_cycle - first_event_cycle);
    $display("FIGURE power_from_ns %0.3f", first_event_ns + 16.0 * period_ns);
    $display("FIGURE power_to_ns %0.3f", first_egress_ns - 8.0 * period_ns);
    // every bank is written in each cycle of the fill, so the drain waits
    // from the first completed write until the rings are full, which is at
    // most 255 cycles and, at four copies a cycle, at least 240
    $display("FIGURE drain_wait_cycles %0d", first_egress_cycle - first_event_cycle - idle_latency);
    if (first_egress_cycle - first_event_cycle > idle_latency + 255) begin
      fail($sformatf("egress began %0d cycles after the first event, beyond the idle latency of %0d and the drain's wait bound of 255 cycles",
                     first_egress_cycle - first_event_cycle, idle_latency));
    end
    if (first_egress_cycle - first_event_cycle < idle_latency + 240) begin
      fail($sformatf("egress began %0d cycles after the first event, so the rings did not fill at four copies a cycle",
                     first_egress_cycle - first_event_cycle));
    end

    repeat (128) @(posedge clk);
    steady_from = cycle;
    steady_from_ns = $realtime;
    count_from = egress_copy_count;
    repeat (2048) @(posedge clk);
    steady_to = cycle;
    steady_to_ns = $realtime;
    rate = real'(egress_copy_count - count_from) / real'(steady_to - steady_from);
    stream_on = 0;
    $display("FIGURE steady_from_ns %0.3f", steady_from_ns);
    $display("FIGURE steady_to_ns %0.3f", steady_to_ns);
    $display("FIGURE egress_copies_per_cycle %0.4f", rate);
    if (rate < 3.99) begin
      fail($sformatf("egress delivered %0.4f copies per cycle in the steady state, expected 4", rate));
    end

    wait_quiet();
    read_all_counters();
  endtask

  task automatic test_throughput();
    int partitions [4] = '{0, 3, 4, 7};
    logic [127:0] stagger;

    note("every consumer of one partition per port subscribes to instrument 4");
    foreach (partitions[i]) begin
      send_write(partitions[i], 1, {96'b0, 32'hFFFFFFFF});
    end
    wait_sent();

    note("evenly spread events from reset, drain idle, then draining");
    set_ready(STALL);
    accept_cycles.delete();
    record_accepts = 1;
    for (int i = 0; i < 32; i++) begin
      send_event(4, random_payload());
    end
    wait_sent();
    record_accepts = 0;
    check_rate("even_event_cycles", cycles_per_event(21, 31), 8.0, 8.0);
    repeat (64) @(negedge clk);
    wait_quiet();

    accept_cycles.delete();
    record_accepts = 1;
    for (int i = 0; i < 32; i++) begin
      send_event(4, random_payload());
    end
    wait_sent();
    record_accepts = 0;
    check_rate("even_event_cycles_draining", cycles_per_event(21, 31), 8.0, 8.0);
    wait_quiet();

    // tails are now level at 0 mod 4. consumers at positions 1, 2 and 3
    // take 3, 2 and 1 extra copies, so (tail + c) mod 4 is 0 for all.
    stagger = '0;
    stagger[31:0] = mask_by_position(4'b1110);
    stagger[63:32] = mask_by_position(4'b0110);
    stagger[95:64] = mask_by_position(4'b0010);
    foreach (partitions[i]) begin
      send_write(partitions[i], 2, stagger);
    end
    send_event(8, random_payload());
    send_event(9, random_payload());
    send_event(10, random_payload());
    wait_quiet();

    // back-to-back one-bank events share the window two at a time in
    // adjacent banks, each at one copy a cycle for 32 cycles, the second a
    // cycle behind, so a pair leaves every 33 cycles.
    note("one-bank events, drain idle, then draining");
    set_ready(STALL);
    accept_cycles.delete();
    record_accepts = 1;
    for (int i = 0; i < 28; i++) begin
      send_event(4, random_payload());
    end
    wait_sent();
    record_accepts = 0;
    check_rate("one_bank_pair_cycles", 2.0 * cycles_per_event(19, 27), 32.0, 33.0);
    repeat (64) @(negedge clk);
    wait_quiet();

    accept_cycles.delete();
    record_accepts = 1;
    for (int i = 0; i < 28; i++) begin
      send_event(4, random_payload());
    end
    wait_sent();
    record_accepts = 0;
    check_rate("one_bank_pair_cycles_draining", 2.0 * cycles_per_event(19, 27), 32.0, 33.0);
    wait_quiet();
    read_all_counters();

    // a pair of one-bank events holds the window for 33 cycles, and the first
    // pair reaches it about 10 cycles after its acceptance, so no window slot
    // frees while the ingress fills. each partition then holds its two window
    // events and one event for each of its 12 bus credits, and the 3 entries
    // of the ingress buffer hold the rest, which is at least 17 events.
    note("one-bank events in every partition, drain idle, until the ingress stalls");
    core_reset();
    wait_ready_after_reset();
    send_write(-1, 2, stagger);
    send_event(8, random_payload());
    send_event(9, random_payload());
    send_event(10, random_payload());
    wait_quiet();
    send_write(-1, 1, {96'b0, 32'hFFFFFFFF});
    wait_sent();
    set_ready(STALL);
    accept_cycles.delete();
    record_accepts = 1;
    for (int i = 0; i < 24; i++) begin
      send_event(4, random_payload());
    end
    wait_sent();
    record_accepts = 0;
    check_backlog(12 + 2 + 3);
    wait_quiet();
    read_all_counters();
  endtask

  task automatic test_drops();
    int consumer;
    longint start;
    int dropped_before [8];

    note("a ring filled to exactly 32 loses nothing");
    consumer = 37;
    send_write(1, 5, {96'b0, 32'h1 << (consumer % 32)});
    wait_sent();
    ready_mode[0] = STALL;
    start = model.delivered[consumer];
    for (int i = 0; i < 32; i++) begin
      send_event(20, random_payload());
    end
    wait_sent();
    repeat (200) @(negedge clk);
    wait_quiet();
    if (model.delivered[consumer] - start != 32 || model.dropped[consumer] != 0) begin
      fail($sformatf("consumer %0d received %0d of 32 copies into a stalled ring", consumer, model.delivered[consumer] - start));
    end
    send_read(consumer);
    wait_quiet();

    note("overflow the stalled ring");
    ready_mode[0] = STALL;
    start = model.delivered[consumer];
    for (int i = 0; i < 80; i++) begin
      send_event(20, random_payload());
    end
    wait_sent();
    repeat (200) @(negedge clk);
    wait_quiet();
    $display("FIGURE stalled_ring_delivered %0d", model.delivered[consumer] - start);
    if (model.dropped[consumer] == 0) begin
      fail($sformatf("80 copies into a stalled ring of consumer %0d dropped none", consumer));
    end
    send_read(consumer);
    send_read(consumer);
    wait_quiet();

    // the bitmap words that a counter read's index would select are set, so
    // a slice leaking into its queue entry would show as spurious copies
    note("full rings on one stalled port while the others flow");
    for (int w = 0; w < 8; w++) begin
      send_write(0, w, '1);
      send_write(1, w, '1);
    end
    send_write(6, 5, sparse_word());
    wait_sent();
    ready_mode[0] = STALL;
    for (int i = 0; i < 120; i++) begin
      send_event(20 + $urandom % 4, random_payload(), $urandom % 3);
      if (i % 10 == 0) begin
        send_read($urandom % 64);
      end
    end
    wait_sent();
    repeat (100) @(negedge clk);
    wait_quiet();
    read_all_counters();

    note("rewrites of bitmap words whose own slice is set");
    for (int w = 0; w < 8; w++) begin
      send_write(w % 2, w, sparse_word());
      send_event(4 * w + w % 4, random_payload());
    end
    for (int i = 0; i < 32; i++) begin
      send_event(i, random_payload());
    end
    wait_quiet();
    read_all_counters();

    note("back-to-back configuration packets to one partition, then events");
    for (int i = 0; i < 160; i++) begin
      send_write(3, $urandom % 24, sparse_word());
      if (i % 4 == 0) begin
        send_read(96 + $urandom % 32);
      end
    end
    for (int i = 0; i < 100; i++) begin
      send_event($urandom % 96, random_payload());
    end
    wait_quiet();

    note("malformed packets change nothing");
    for (int i = 0; i < 60; i++) begin
      send_malformed();
      send_event($urandom % 96, random_payload());
    end
    wait_quiet();
    read_all_counters();

    // The counters share one incrementer for their high bits, so a counter must wrap its low
    // 7 bits before a carry sent to the wrong consumer shows. Partition p drops for consumer p
    // alone, more than 128 times, so consumers 0 and 1 each drop while the other does not.
    note("drops for one consumer in each partition, more than 128 each");
    for (int p = 0; p < 8; p++) begin
      send_write(p, 200, {96'b0, 32'h1 << p});
      dropped_before[p] = model.dropped[32 * p + p];
    end
    wait_sent();
    set_ready(STALL);
    for (int i = 0; i < 220; i++) begin
      send_event(800, random_payload());
    end
    wait_sent();
    repeat (50) @(negedge clk);
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      if (model.dropped[32 * p + p] - dropped_before[p] <= 128) begin
        fail($sformatf("consumer %0d dropped %0d copies, expected more than 128", 32 * p + p, model.dropped[32 * p + p] - dropped_before[p]));
      end
    end
    read_all_counters();

    note("drops for every consumer, more than 128 each");
    send_write(-1, 200, '0);
    send_write(-1, 201, {96'b0, 32'hFFFFFFFF});
    wait_sent();
    set_ready(STALL);
    for (int i = 0; i < 200; i++) begin
      send_event(804, random_payload());
    end
    wait_sent();
    repeat (50) @(negedge clk);
    wait_quiet();

    // A reply arbiter takes its lowest request when none lies above its last grant, so reading
    // downwards one consumer at a time in each partition takes that path at every read.
    note("every counter read from the highest consumer down, one at a time in each partition");
    for (int c = 31; c >= 0; c--) begin
      for (int p = 0; p < 8; p++) begin
        send_read(32 * p + c, (p == 0) ? 32 : 0);
      end
    end
    wait_quiet();
    send_write(-1, 201, '0);
  endtask

  task automatic test_stall();
    longint window_from;
    longint accepted_from;
    longint counts_from [4];
    longint longest_gap;
    longint previous;
    int window;
    real rate;

    note("one stalled port, with counter reads to its consumers");
    send_write(-1, 0, '1);
    wait_sent();
    ready_mode[0] = STALL;
    stream_first_instrument = 0;
    stream_instruments = 4;
    stream_read_percent = 3;
    stream_read_first = 0;
    stream_read_count = 64;
    stream_on = 1;
    repeat (600) @(negedge clk);
    window = 1000;
    window_from = cycle;
    accepted_from = accept_count;
    for (int k = 0; k < 4; k++) begin
      counts_from[k] = egress_count[k];
    end
    longest_gap = 0;
    previous = last_accept_cycle;
    repeat (window) begin
      @(negedge clk);
      if (last_accept_cycle == previous && cycle - previous > longest_gap) begin
        longest_gap = cycle - previous;
      end
      previous = last_accept_cycle;
    end
    stream_on = 0;
    stream_read_percent = 0;
    rate = real'(accept_count - accepted_from) / real'(window);
    $display("FIGURE stalled_port_ingress_rate %0.2f", rate);
    if (longest_gap > 64 || rate < 0.5) begin
      fail($sformatf("ingress took %0.2f beats per cycle, with a gap of %0d cycles, while one port was stalled", rate, longest_gap));
    end
    if (egress_count[0] != counts_from[0]) begin
      fail("stalled port 0 delivered beats");
    end
    for (int k = 1; k < 4; k++) begin
      if (egress_count[k] - counts_from[k] < window * 95 / 100) begin
        fail($sformatf("port %0d delivered %0d beats in %0d cycles while port 0 was stalled", k, egress_count[k] - counts_from[k], window));
      end
    end
    wait_quiet();
    read_all_counters();

    note("backlog only in the north partitions");
    core_reset();
    wait_ready_after_reset();
    for (int p = 0; p < 8; p += 2) begin
      send_write(p, 1, {96'b0, 32'hFFFFFFFF});
    end
    wait_sent();
    set_ready(STALL);
    for (int i = 0; i < 40; i++) begin
      send_event(4, random_payload());
    end
    wait_sent();
    repeat (200) @(negedge clk);
    set_ready(READY);
    repeat (24) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      counts_from[k] = egress_count[k];
    end
    window = 512;
    repeat (window) @(negedge clk);
    rate = 0.0;
    for (int k = 0; k < 4; k++) begin
      rate += real'(egress_count[k] - counts_from[k]) / real'(window);
      if (egress_count[k] - counts_from[k] < window * 99 / 100) begin
        fail($sformatf("port %0d delivered %0d beats in %0d cycles from a north backlog", k, egress_count[k] - counts_from[k], window));
      end
    end
    $display("FIGURE north_backlog_copies_per_cycle %0.3f", rate);
    wait_quiet();
    read_all_counters();
  endtask

  // instruments 0 to 3 are hot, so a stalled port overflows its rings
  task automatic test_random();
    stall_changes_on = 1;
    load_random_bitmaps(40);
    send_write(-1, 0, sparse_word() | sparse_word());
    traffic_gap = 8;
    traffic_hot_percent = 25;
    random_traffic(6000);
    stall_changes_on = 0;
    wait_quiet();
    read_all_counters();
  endtask

  // march c- reads each word five times, so read 1280 is the last one
  string memory_names [5] = '{"bitmap_sram", "bank0_sram", "bank1_sram", "bank2_sram", "bank3_sram"};
  int fault_reads [8] = '{1, 1280, 300, 640, 769, 1100, 1280, 1025};

  function automatic void clear_faults();
    sfe_tb_pkg::faults.delete();
    sfe_tb_pkg::fault_generation++;
    sfe_tb_pkg::fault_hits = 0;
  endfunction

  function automatic void add_fault(int partition, string memory, int bit_index, int read);
    string chosen;
    chosen = "";
    foreach (sfe_tb_pkg::memory_paths[i]) begin
      // a netlist names the macro inside the partition with an escaped, flattened name
      if (sfe_tb_pkg::contains(sfe_tb_pkg::memory_paths[i], $sformatf("partition%0d.", partition)) && sfe_tb_pkg::contains(sfe_tb_pkg::memory_paths[i], memory)) begin
        chosen = sfe_tb_pkg::memory_paths[i];
      end
    end
    if (chosen == "") begin
      fail($sformatf("no SRAM %s in partition%0d", memory, partition));
      return;
    end
    $display("fault in %s, bit %0d of read %0d", chosen, bit_index, read);
    sfe_tb_pkg::faults.push_back('{chosen, bit_index, read, read});
  endfunction

  function automatic void check_fault_hits();
    if (sfe_tb_pkg::fault_hits != sfe_tb_pkg::faults.size()) begin
      fail($sformatf("the faults were read %0d times, expected %0d", sfe_tb_pkg::fault_hits, sfe_tb_pkg::faults.size()));
    end
  endfunction

  task automatic test_bist();
    logic [3:0] captured_ir;
    logic [31:0] captured;
    logic [15:0] status;

    check_memories();

    note("identification and bypass");
    check_idcode("after the test reset");
    ir_scan(BYPASS, captured_ir);
    if (captured_ir != 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured_ir));
    end
    dr_scan(8, 32'hA5, captured);
    if (captured[7:0] != 8'h4A) begin
      fail($sformatf("BYPASS shifted %h out for A5 in, expected 4A", captured[7:0]));
    end
    ir_scan(4'b0101, captured_ir);
    dr_scan(8, 32'h3C, captured);
    if (captured[7:0] != 8'h78) begin
      fail($sformatf("an unused instruction shifted %h out for 3C in, expected 78", captured[7:0]));
    end
    bist_status(status);
    if (status != 16'h0) begin
      fail($sformatf("BIST status %h before any BIST, expected zero", status));
    end

    note("BIST started in mid-traffic");
    load_random_bitmaps(30);
    stall_changes_on = 1;
    start_traffic(1500);
    repeat (700) @(negedge clk);
    enter_bist();
    bist_check_time(update_cycle, 2770, 16'hFF00);
    bist_wait_done(status);
    if (status != 16'hFF00) begin
      fail($sformatf("BIST status %h, expected FF00", status));
    end

    note("core reset during BIST starts it again");
    core_reset();
    quiet_expected = 1;
    bist_status(status);
    if (status != 16'h0) begin
      fail($sformatf("BIST status %h just after a core reset during BIST, expected zero", status));
    end
    bist_wait_done(status);
    if (status != 16'hFF00) begin
      fail($sformatf("BIST status %h after a core reset during BIST, expected FF00", status));
    end
    wait_traffic();
    stall_changes_on = 0;
    set_ready(READY);
    leave_bist();
    probe_traffic();
    load_random_bitmaps(30);
    random_traffic(600);
    wait_quiet();
    read_all_counters();

    note("one fault in the very last read of March C- in partition 5");
    clear_faults();
    add_fault(5, "bank0_sram", 77, 1280);
    enter_bist();
    bist_check_time(update_cycle, 2550, 16'h0);
    bist_wait_done(status);
    if (status != 16'hFF20) begin
      fail($sformatf("BIST status %h with a fault in partition 5, expected FF20", status));
    end
    check_fault_hits();
    clear_faults();
    leave_bist();
    probe_traffic();

    // the faults cover every memory kind and every element, and partitions
    // 1 and 6 fault the last word of the last element
    note("faults in one memory of every partition at once");
    clear_faults();
    for (int p = 0; p < 8; p++) begin
      add_fault(p, memory_names[p % 5], (37 * p + 5) % 128, fault_reads[p]);
    end
    enter_bist();
    bist_check_time(update_cycle, 2770, 16'hFFFF);
    bist_wait_done(status);
    if (status != 16'hFFFF) begin
      fail($sformatf("BIST status %h with a fault in every partition, expected FFFF", status));
    end
    check_fault_hits();
    clear_faults();
    leave_bist();
    probe_traffic();

    note("test reset during BIST stops it");
    load_random_bitmaps(20);
    start_traffic(400);
    repeat (200) @(negedge clk);
    enter_bist();
    repeat (500) @(negedge clk);
    test_reset();
    check_idcode("after a test reset during BIST");
    wait_traffic();
    wait_quiet();
    probe_traffic();
    load_random_bitmaps(20);
    random_traffic(400);
    wait_quiet();
    read_all_counters();
  endtask

  task automatic test_reset_cases();
    logic [127:0] stray;
    longint delivered_before_reset;

    note("from power-up the first packet, a bitmap write, came in the first cycle");
    wait_quiet();
    $display("FIGURE reset_first_copy_cycles %0d", first_copy_cycles);
    if (model.copies_delivered == 0) begin
      fail("the bitmap write taken in the first cycle after reset was lost");
    end

    note("core reset alone in mid-traffic, then an event in the first cycle");
    delivered_before_reset = model.copies_delivered;
    load_random_bitmaps(30);
    for (int w = 0; w < 24; w++) begin
      send_write(-1, w, '1);
    end
    wait_sent();
    stream_first_instrument = 0;
    stream_instruments = 96;
    stream_on = 1;
    repeat (300 + $urandom % 200) @(negedge clk);
    core_reset();
    wait_ready_after_reset();
    repeat (300) @(negedge clk);
    stream_on = 0;
    wait_quiet();
    if (model.copies_delivered == delivered_before_reset) begin
      fail("no copy was delivered before the core reset");
    end
    if (model.copies != model.copies_delivered + model.copies_dropped + model.copies_flushed) begin
      fail("copy totals do not add up");
    end

    note("core reset, then a counter read in the first cycle");
    send_write(-1, 3, '1);
    for (int i = 0; i < 60; i++) begin
      send_event(12 + i % 4, random_payload());
    end
    wait_quiet();
    core_reset();
    send_read(7);
    send_read(200);
    wait_quiet();

    note("reset between the command and data beats of a bitmap write");
    push_beat(write_command(2, 7), 11'h401, 0);
    wait_sent();
    core_reset();
    stray = read_command(9);
    push_beat(stray, 11'h400, 1);
    send_write(4, 2, sparse_word() | sparse_word());
    for (int i = 0; i < 8; i++) begin
      send_event(8 + i % 4, random_payload());
      send_event(28 + i % 4, random_payload());
    end
    wait_quiet();

    note("test reset alone in mid-traffic, then a TAP access in the first cycle");
    load_random_bitmaps(30);
    start_traffic(600);
    repeat (200) @(negedge clk);
    test_reset();
    check_idcode("in the first cycle after a test reset");
    wait_traffic();
    wait_quiet();

    note("both resets at their minimum length, alone and together, from random traffic");
    for (int round = 0; round < 6; round++) begin
      load_random_bitmaps(20);
      start_traffic(400);
      repeat (100 + $urandom % 200) @(negedge clk);
      case (round % 3)
        0: core_reset();
        1: test_reset();
        default: begin
          fork
            core_reset();
            test_reset();
          join
        end
      endcase
      if (round % 3 != 0) begin
        check_idcode("after a test reset at its minimum length");
      end
      wait_traffic();
      wait_quiet();
      probe_traffic();
    end
    read_all_counters();
  endtask

  // resets in each clk cycle after the run bit changes in the tck domain.
  // the bitmaps are clear and the rings empty before each trial, so the
  // outcome does not depend on whether the core saw the run bit.
  task automatic test_transfer();
    for (int offset = 0; offset < 5; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (kind == 3) begin
          enter_bist();
          repeat (100) @(negedge clk);
          leave_bist();
        end else begin
          bist_run(1);
        end
        repeat (offset) @(negedge clk);
        case (kind)
          0: begin
            core_reset();
            quiet_expected = 1;
          end
          3: core_reset();
          1: test_reset();
          default: begin
            fork
              core_reset();
              test_reset();
            join
          end
        endcase
        if (kind == 0) begin
          repeat (100) @(negedge clk);
          bist_run(0);
          quiet_expected = 0;
        end
        if (kind == 1 || kind == 2) begin
          check_idcode("after a test reset during the run bit transfer", 16);
        end
        probe_traffic();
      end
    end
    read_all_counters();
  endtask

  // main

  initial begin
    longint limit_cycles;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "bist": limit_cycles = 60000;
      "reset": limit_cycles = 40000;
      "transfer": limit_cycles = 60000;
      default: limit_cycles = 20000;
    endcase
    wait (cycle >= limit_cycles);
    fail("watchdog");
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // assertions held until reset
    // Reset-pipeline registers without a reset start at random values in gate runs and can raise a
    // false early reset that arms the assertions before the real one.
    $assertoff(0, dut);

    // both resets at their minimum length from power-up, with the first
    // packet waiting for the first ready cycle in the reset test
    repeat (3) @(negedge clk);
    fork
      core_reset();
      test_reset();
      if (test_name == "reset") begin
        send_write(2, 7, sparse_word() | sparse_word());
        for (int i = 0; i < 8; i++) begin
          send_event(28 + i % 4, random_payload());
        end
      end
    join
    wait_ready_after_reset();
    $asserton(0, dut);
    sfe_tb_pkg::measuring = 1;
    $display("s_axis_tready rose %0d cycles after the reset", first_ready_cycle - reset_release_cycle);

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "drops": test_drops();
      "stall": test_stall();
      "bist": test_bist();
      "reset": test_reset_cases();
      "transfer": test_transfer();
      default: test_random();
    endcase

    wait_quiet();
    fixed_latency_event();
    finish_bench();
  end

endmodule
