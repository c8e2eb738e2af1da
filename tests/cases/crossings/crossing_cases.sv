// Small two-clock designs for the crossing check's own test.
module crossing_good (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       reset_n,
  input  logic       step,
  input  logic [3:0] value,
  output logic [2:0] count_b,
  output logic       flag_b,
  output logic [3:0] value_b
);

  // RESETS
  (* async_reg = "true" *) logic [1:0] reset_a_stages = 2'b11, reset_b_stages = 2'b11;
  logic reset_a, reset_b;

  always_ff @(posedge clock_a or negedge reset_n)
    if (!reset_n) reset_a_stages <= 2'b11;
    else          reset_a_stages <= {reset_a_stages[0], 1'b0};

  always_ff @(posedge clock_b or negedge reset_n)
    if (!reset_n) reset_b_stages <= 2'b11;
    else          reset_b_stages <= {reset_b_stages[0], 1'b0};

  assign reset_a = reset_a_stages[1];
  assign reset_b = reset_b_stages[1];

  // GRAY COUNT
  logic [2:0] count_a, gray_a;
  (* async_reg = "true" *) logic [2:0] gray_meta, gray_b;

  always_ff @(posedge clock_a or posedge reset_a)
    if (reset_a) begin
      count_a <= '0;
      gray_a  <= '0;
    end else if (step) begin
      count_a <= count_a + 3'd1;
      gray_a  <= (count_a + 3'd1) ^ ((count_a + 3'd1) >> 1);
    end

  always_ff @(posedge clock_b or posedge reset_b)
    if (reset_b) begin
      gray_meta <= '0;
      gray_b    <= '0;
    end else begin
      gray_meta <= gray_a;
      gray_b    <= gray_meta;
    end

  assign count_b = {gray_b[2], ^gray_b[2:1], ^gray_b};

  // LEVEL
  logic flag_a;
  (* async_reg = "true" *) logic [1:0] flag_stages;

  always_ff @(posedge clock_a or posedge reset_a)
    if (reset_a) flag_a <= 1'b0;
    else         flag_a <= value[0] ^ flag_a;

  always_ff @(posedge clock_b or posedge reset_b)
    if (reset_b) flag_stages <= '0;
    else         flag_stages <= {flag_stages[0], flag_a};

  assign flag_b = flag_stages[1];

  // HANDSHAKE
  logic       request, acknowledge, acknowledge_seen, request_seen;
  logic [3:0] held;
  (* async_reg = "true" *) logic [1:0] request_stages, acknowledge_stages;

  always_ff @(posedge clock_a or posedge reset_a)
    if (reset_a) begin
      request            <= 1'b0;
      held               <= '0;
      acknowledge_stages <= '0;
    end else begin
      acknowledge_stages <= {acknowledge_stages[0], acknowledge};
      if (request == acknowledge_stages[1]) begin
        request <= ~request;
        held    <= value;
      end
    end

  assign acknowledge_seen = acknowledge_stages[1];

  always_ff @(posedge clock_b or posedge reset_b)
    if (reset_b) begin
      request_stages <= '0;
      acknowledge    <= 1'b0;
      value_b        <= '0;
    end else begin
      request_stages <= {request_stages[0], request};
      if (request_stages[1] != acknowledge) begin
        acknowledge <= request_stages[1];
        value_b     <= held;
      end
    end

  assign request_seen = request_stages[1];

endmodule

// A register of clock a read through logic by clock b.
module crossing_unsynchronized (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic [3:0] value,
  output logic       any_b
);
  logic [3:0] value_a;

  always_ff @(posedge clock_a) value_a <= value;
  always_ff @(posedge clock_b) any_b <= |value_a;
endmodule

// A two-flop synchronizer whose first stage takes logic of two registers.
module crossing_logic (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic [1:0] value,
  output logic       both_b
);
  logic [1:0] value_a;
  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clock_a) value_a <= value;
  always_ff @(posedge clock_b) stages <= {stages[0], &value_a};

  assign both_b = stages[1];
endmodule

// A register of clock b reset straight from a register of clock a.
module crossing_reset (
  input  logic clock_a,
  input  logic clock_b,
  input  logic clear,
  input  logic value,
  output logic value_b
);
  logic clear_a;

  always_ff @(posedge clock_a) clear_a <= clear;

  always_ff @(posedge clock_b or posedge clear_a)
    if (clear_a) value_b <= 1'b0;
    else         value_b <= value;
endmodule
