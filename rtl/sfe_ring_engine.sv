module sfe_ring_engine #(
  parameter int LANES = 4,
  parameter int MERGE_CREDITS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic [1:0]        head_kind,
  input  logic [127:0]      head_payload,
  input  logic [31:0]       head_bitmap,
  input  logic [4:0]        head_consumer,
  output logic              head_pop,
  output logic [3:0]        bank_chip_enable,
  output logic [3:0]        bank_write_enable,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][127:0] bank_write_data,
  input  logic [3:0][127:0] bank_read_data,
  output logic              drain_valid,
  output logic              drain_reply,
  output logic [4:0]        drain_consumer,
  output logic [127:0]      drain_data,
  input  logic              drain_ready
);

  // Five entries cover a read from its choice to its send: bank register, SRAM, channel register, queue entry and the drain register.
  localparam int QUEUE_DEPTH = 5;

  logic              counter_read;
  logic [4:0]        counter_read_consumer;
  logic [31:0]       write;
  logic [31:0]       drop;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][3:0]   lane_bank;
  logic [LANES-1:0][7:0]   lane_address;
  logic [LANES-1:0][127:0] lane_payload;

  logic [31:0]       full;
  logic [31:0][3:0]  write_bank;
  logic [31:0][4:0]  tail_slot;
  logic [31:0]       nonempty;
  logic [31:0][3:0]  head_bank;
  logic [31:0][4:0]  head_slot;
  logic [31:0]       written;
  logic [3:0]        write_bank_set;

  logic [31:0]       read;
  logic              read_valid;
  logic [3:0]        read_bank;
  logic [7:0]        read_address;
  logic              reply_select;
  logic [4:0]        reply_consumer;
  logic [31:0]       reply_count;
  logic              send;
  logic              queue_write;
  logic              queue_reply;
  logic [4:0]        queue_consumer;
  logic [127:0]      queue_data;

  sfe_replicate #(.LANES(LANES)) replicate (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_kind             (head_kind),
    .head_payload          (head_payload),
    .head_bitmap           (head_bitmap),
    .head_consumer         (head_consumer),
    .head_pop              (head_pop),
    .counter_read          (counter_read),
    .counter_read_consumer (counter_read_consumer),
    .full                  (full),
    .write_bank            (write_bank),
    .tail                  (tail_slot),
    .write                 (write),
    .drop                  (drop),
    .lane_valid            (lane_valid),
    .lane_bank             (lane_bank),
    .lane_address          (lane_address),
    .lane_payload          (lane_payload)
  );

  sfe_ring_pointers pointers (
    .clk        (clk),
    .reset      (reset),
    .write      (write),
    .read       (read),
    .written    (written),
    .full       (full),
    .write_bank (write_bank),
    .tail_slot  (tail_slot),
    .nonempty   (nonempty),
    .head_bank  (head_bank),
    .head_slot  (head_slot)
  );

  sfe_crossbar #(.LANES(LANES)) crossbar (
    .clk               (clk),
    .reset             (reset),
    .lane_valid        (lane_valid),
    .lane_bank         (lane_bank),
    .lane_address      (lane_address),
    .lane_payload      (lane_payload),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .write_bank_set    (write_bank_set),
    .written           (written),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data)
  );

  sfe_drain #(.DEPTH(QUEUE_DEPTH)) drain (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .nonempty              (nonempty),
    .head_bank             (head_bank),
    .head_slot             (head_slot),
    .write_bank_set        (write_bank_set),
    .counter_read          (counter_read),
    .counter_read_consumer (counter_read_consumer),
    .send                  (send),
    .bank_read_data        (bank_read_data),
    .reply_count           (reply_count),
    .read                  (read),
    .read_valid            (read_valid),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .reply_select          (reply_select),
    .reply_consumer        (reply_consumer),
    .queue_write           (queue_write),
    .queue_reply           (queue_reply),
    .queue_consumer        (queue_consumer),
    .queue_data            (queue_data)
  );

  sfe_drop_counters drop_counters (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .drop           (drop),
    .reply_select   (reply_select),
    .reply_consumer (reply_consumer),
    .reply_count    (reply_count)
  );

  sfe_output_queue #(.DEPTH(QUEUE_DEPTH), .MERGE_CREDITS(MERGE_CREDITS)) output_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .queue_write    (queue_write),
    .queue_reply    (queue_reply),
    .queue_consumer (queue_consumer),
    .queue_data     (queue_data),
    .send           (send),
    .drain_ready    (drain_ready),
    .drain_valid    (drain_valid),
    .drain_reply    (drain_reply),
    .drain_consumer (drain_consumer),
    .drain_data     (drain_data)
  );

endmodule
