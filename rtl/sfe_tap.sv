module sfe_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk,
  input  logic [15:0] bist_status,
  output logic        bist_run
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'ha;
  localparam logic [3:0] SHIFT_IR = 4'hb;
  localparam logic [3:0] EXIT1_IR = 4'hc;
  localparam logic [3:0] PAUSE_IR = 4'hd;
  localparam logic [3:0] EXIT2_IR = 4'he;
  localparam logic [3:0] UPDATE_IR = 4'hf;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  BIST_CONTROL = 4'b0010;
  localparam logic [3:0]  BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h15FE0001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        run;
  logic        tdo_register;
  logic [15:0] status_clk;
  logic        done_clk;
  logic        done_tck;
  logic        status_captured;
  logic [15:0] status_tck;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // updates on the falling edge, as the standard places them
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= IDCODE_VALUE;
        BIST_CONTROL: data_shift[0] <= run;
        BIST_STATUS:  data_shift[15:0] <= status_tck;
        default:      data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       data_shift <= {tdi, data_shift[31:1]};
        BIST_STATUS:  data_shift[15:0] <= {tdi, data_shift[15:1]};
        default:      data_shift[0] <= tdi;
      endcase
    end
  end

  // the Test-Logic-Reset state clears run as trst_n does, because the standard disables test logic there
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_CONTROL) begin
      run <= data_shift[0];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_register <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_register <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_register <= data_shift[0];
    end else begin
      tdo_register <= 1'b0;
    end
  end

  assign tdo = tdo_register;

  // run to clk, with no reset, since trst_n resets nothing in the clk domain
  sfe_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) run_synchronizer (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run),
    .q     (bist_run)
  );

  // status to tck
  always_ff @(posedge clk) begin
    status_clk <= bist_status;
    done_clk <= &status_clk[15:8];
  end

  sfe_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) done_synchronizer (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (done_clk),
    .q     (done_tck)
  );

  // take the word once, on the first tck cycle that sees done, and hold it until done falls. A
  // word that changes after run is cleared is then never sampled.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_captured <= 1'b0;
      status_tck <= '0;
    end else if (!done_tck) begin
      status_captured <= 1'b0;
      status_tck <= '0;
    end else if (!status_captured) begin
      status_captured <= 1'b1;
      status_tck <= status_clk;
    end
  end

endmodule
