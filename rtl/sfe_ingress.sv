module sfe_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] s_axis_tdata,
  input  logic [10:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [3:0]   head_target,
  output logic [9:0]   head_index,
  output logic [127:0] head_data,
  input  logic         head_pop
);

  localparam int DEPTH = 3;
  localparam int ITEM_WIDTH = 144;

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_BITMAP_WRITE = 2'd1;
  localparam logic [1:0] KIND_COUNTER_READ = 2'd2;

  logic                  tready_register;
  logic                  accept;
  logic                  capture_valid;
  logic [127:0]          capture_data;
  logic [10:0]           capture_user;
  logic                  capture_last;

  logic                  configuration;
  logic                  command;
  logic [3:0]            opcode;
  logic                  write_open;
  logic                  write_all;
  logic [2:0]            write_partition;
  logic [7:0]            write_word;

  logic                  push;
  logic [1:0]            push_kind;
  logic [3:0]            push_target;
  logic [9:0]            push_index;

  logic [1:0]            count;
  logic [1:0]            count_next;

  // input registers
  assign s_axis_tready = tready_register & enable;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_user <= s_axis_tuser;
    capture_last <= s_axis_tlast;
  end

  // packet decode
  assign configuration = capture_user[10];
  assign command = configuration & capture_user[0];
  assign opcode = capture_data[3:0];

  // an event or any configuration beat closes an open write, so a data beat reaches the bus only
  // straight after its command beat. unmarked beats with no open write are discarded.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_open <= 1'b0;
    end else if (capture_valid) begin
      write_open <= command & (opcode == 4'd1 || opcode == 4'd2) & !capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && command) begin
      write_all <= opcode == 4'd2;
      write_partition <= capture_data[6:4];
      write_word <= capture_data[15:8];
    end
  end

  always_comb begin
    push = 1'b0;
    push_kind = KIND_EVENT;
    push_target = 4'b1000;
    push_index = capture_user[9:0];
    if (!configuration) begin
      push = capture_valid;
    end else if (command) begin
      push = capture_valid & capture_last & (opcode == 4'd3);
      push_kind = KIND_COUNTER_READ;
      push_target = {1'b0, capture_data[23:21]};
      push_index = {5'd0, capture_data[20:16]};
    end else begin
      push = capture_valid & capture_last & write_open;
      push_kind = KIND_BITMAP_WRITE;
      push_target = {write_all, write_partition};
      push_index = {2'd0, write_word};
    end
  end

  // item queue
  sfe_queue #(
    .WIDTH (ITEM_WIDTH),
    .DEPTH (DEPTH)
  ) queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({push_kind, push_target, push_index, capture_data}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  ({head_kind, head_target, head_index, head_data})
  );

  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // ready is registered, so it is raised only if the queue can still take the beat in the
  // capture register and one more accepted in the next cycle, with no pop in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      tready_register <= 1'b0;
    end else begin
      tready_register <= {1'b0, count_next} + {2'd0, accept} + 3'd1 <= 3'(DEPTH);
    end
  end

endmodule
