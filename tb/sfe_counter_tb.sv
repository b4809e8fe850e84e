module sfe_counter_tb;

  import sfe_model::*;

  // a read accepted this soon after the event whose drop wraps a counter's low 7 bits finds its carry still pending in most cases
  localparam int WRAP_WINDOW = 16;
  localparam int LEAST_READS_AFTER_WRAP = 20;
  localparam int WORD = 202;
  localparam int INSTRUMENT = 4 * WORD;
  localparam int BEATS = 2400;
  localparam int READY_PERCENT = 25;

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
  wire tdo;
  wire [35:0] scan_out;

  // the test access port stays in reset, and scan is off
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
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'b0),
    .scan_out       (scan_out)
  );

  sfe_reference model = new();
  int seed = 1;
  real period_ns = 1.0;
  longint cycle = 0;
  int errors = 0;
  bit monitor_on = 0;
  int ready_percent = 100;
  bit ready_seeded = 0;

  // clock
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns) clk = 0;
    end
  end

  function void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int carry_consumer(int partition);
    return 32 * partition + (7 * partition + 3) % 32;
  endfunction

  // ingress driver
  typedef struct {
    logic [127:0] data;
    logic [10:0] user;
    bit last;
  } beat_entry;

  beat_entry ingress_queue [$];
  bit ingress_taken = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send_write(int partition, int word, logic [127:0] data);
    logic [127:0] command;
    command = random_word();
    command[3:0] = 4'd1;
    command[6:4] = partition;
    command[15:8] = word;
    ingress_queue.push_back('{command, {1'b1, 9'($urandom), 1'b1}, 1'b0});
    ingress_queue.push_back('{data, {1'b1, 9'($urandom), 1'b0}, 1'b1});
  endfunction

  function automatic void send_read(int consumer);
    logic [127:0] command;
    command = random_word();
    command[3:0] = 4'd3;
    command[23:16] = consumer;
    ingress_queue.push_back('{command, {1'b1, 9'($urandom), 1'b1}, 1'b1});
  endfunction

  function automatic void send_event(int instrument);
    ingress_queue.push_back('{random_word(), {1'b0, 10'(instrument)}, 1'($urandom)});
  endfunction

  always @(negedge clk) begin
    if (ingress_taken || !s_axis_tvalid) begin
      ingress_taken = 0;
      s_axis_tvalid = 0;
      if (ingress_queue.size() > 0) begin
        beat_entry beat;
        beat = ingress_queue.pop_front();
        s_axis_tdata = beat.data;
        s_axis_tuser = beat.user;
        s_axis_tlast = beat.last;
        s_axis_tvalid = 1;
      end
    end
    if (!ready_seeded) begin
      void'($urandom(seed + 1));
      ready_seeded = 1;
    end
    for (int k = 0; k < 4; k++) begin
      egress_ready[k] = ($urandom % 100) < ready_percent;
    end
  end

  // monitor
  typedef struct {
    int consumer;
    longint accepted;
  } read_record;

  read_record counter_reads [$];
  longint last_egress_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (monitor_on) begin
      if (s_axis_tvalid && s_axis_tready) begin
        model.ingress(s_axis_tdata, s_axis_tuser, s_axis_tlast, cycle);
        ingress_taken = 1;
        if (s_axis_tuser[10] && s_axis_tuser[0] && s_axis_tlast && s_axis_tdata[3:0] == 4'd3) begin
          counter_reads.push_back('{int'(s_axis_tdata[23:16]), cycle});
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (egress_valid[k] && egress_ready[k]) begin
          model.egress(k, egress_data[k], egress_user[k], cycle);
          last_egress_cycle = cycle;
        end
      end
    end
  end

  task automatic wait_sent();
    int limit = 20000;
    while (ingress_queue.size() > 0 || s_axis_tvalid) begin
      @(negedge clk);
      limit--;
      if (limit == 0) begin
        fail("ingress stopped accepting beats");
        finish_bench();
      end
    end
  endtask

  task automatic wait_quiet();
    int limit = 20000;
    ready_percent = 100;
    wait_sent();
    while (model.outstanding() > 0 && cycle - last_egress_cycle <= 400) begin
      @(negedge clk);
      limit--;
      if (limit == 0) begin
        fail("egress did not drain");
        finish_bench();
      end
    end
    repeat (32) @(negedge clk);
    model.resolve_all();
  endtask

  // reads after a wrap
  // The model keeps each consumer's drops in the order of their events, so the drop that
  // wraps the low bits for the n-th time is entry 128 n - 1.
  function automatic int reads_after_wrap();
    int count;
    int consumer;
    longint wrap_cycle;
    count = 0;
    foreach (counter_reads[r]) begin
      consumer = counter_reads[r].consumer;
      for (int wrap = 127; wrap < model.drop_times[consumer].size(); wrap += 128) begin
        wrap_cycle = model.drop_times[consumer][wrap];
        if (wrap_cycle < counter_reads[r].accepted && counter_reads[r].accepted - wrap_cycle <= WRAP_WINDOW) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function void finish_bench();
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

  initial begin
    int after_wrap;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("counter carry test, seed %0d", seed);

    // reset
    repeat (4) @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    model.core_reset();
    monitor_on = 1;
    repeat (300) @(negedge clk);

    // One consumer in each partition takes an event in three cycles of four while its port
    // takes a beat in one of four, shared with another partition, so the consumer drops most
    // copies and wraps its low bits about every 150 cycles. The fourth beat reads these
    // consumers in turn, so some reads reach a counter while its carry still waits for the
    // shared incrementer, and the reply must add it.
    for (int p = 0; p < 8; p++) begin
      send_write(p, WORD, {96'b0, 32'h1 << (carry_consumer(p) % 32)});
    end
    wait_sent();
    ready_percent = READY_PERCENT;
    for (int i = 0; i < BEATS; i++) begin
      if (i % 4 == 3) begin
        send_read(carry_consumer(i / 4 % 8));
      end else begin
        send_event(INSTRUMENT);
      end
    end
    wait_sent();
    wait_quiet();

    after_wrap = reads_after_wrap();
    $display("FIGURE reads_after_wrap %0d", after_wrap);
    $display("counter reads: %0d, %0d of them within %0d cycles after a wrap of their counter",
             counter_reads.size(), after_wrap, WRAP_WINDOW);
    if (after_wrap < LEAST_READS_AFTER_WRAP) begin
      fail($sformatf("%0d counter reads came within %0d cycles after a wrap, expected at least %0d",
                     after_wrap, WRAP_WINDOW, LEAST_READS_AFTER_WRAP));
    end
    for (int p = 0; p < 8; p++) begin
      if (model.dropped[carry_consumer(p)] < 256) begin
        fail($sformatf("consumer %0d dropped %0d copies, expected at least 256", carry_consumer(p), model.dropped[carry_consumer(p)]));
      end
    end
    finish_bench();
  end

  // watchdog
  initial begin
    #(100us);
    fail("watchdog expired");
    finish_bench();
  end

endmodule
