module despread_pipe #(
  parameter int IN_WIDTH = 10,
  parameter int INTERLEAVE = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  first,
  input  logic [IN_WIDTH-1:0]   in_i,
  input  logic [IN_WIDTH-1:0]   in_q,
  output logic [IN_WIDTH+6:0]   out_i,
  output logic [IN_WIDTH+6:0]   out_q
);

  import scdma_pkg::*;

  // input register
  logic [IN_WIDTH-1:0] input_i;
  logic [IN_WIDTH-1:0] input_q;

  always_ff @(posedge clk) begin
    input_i <= in_i;
    input_q <= in_q;
  end

  // radix-2 delay-feedback stages, largest span first
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DELAY = INTERLEAVE * (CODES >> (stage + 1));
    localparam int WIDTH = IN_WIDTH + stage + 1;
    localparam int PHASE_WIDTH = INTERLEAVE + 6 - stage;
    localparam int PERIOD = 2 * DELAY;
    localparam int LEAD = INTERLEAVE * (CODES - (CODES >> stage)) + stage;
    localparam int FIRST_PHASE = (PERIOD - LEAD % PERIOD) % PERIOD;

    logic [WIDTH-2:0]       stage_in_i;
    logic [WIDTH-2:0]       stage_in_q;
    logic [WIDTH-1:0]       extended_i;
    logic [WIDTH-1:0]       extended_q;
    // packed, since synthesis folds unpacked delay lines into one memory and the mapped registers lose their names
    logic [DELAY-1:0][WIDTH-1:0] delay_i;
    logic [DELAY-1:0][WIDTH-1:0] delay_q;
    logic [WIDTH-1:0]       sum_i;
    logic [WIDTH-1:0]       sum_q;
    logic [WIDTH-1:0]       difference_i;
    logic [WIDTH-1:0]       difference_q;
    logic [WIDTH-1:0]       result_i;
    logic [WIDTH-1:0]       result_q;
    logic [PHASE_WIDTH-1:0] phase;
    logic                   combine;

    if (stage == 0) begin : g_head
      assign stage_in_i = input_i;
      assign stage_in_q = input_q;
    end else begin : g_body
      assign stage_in_i = g_stage[stage-1].result_i;
      assign stage_in_q = g_stage[stage-1].result_q;
    end

    // phase counts the stage input's position within its span pair, and a block's first
    // input reaches this stage LEAD advances after it entered the input register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (first) begin
        phase <= PHASE_WIDTH'(FIRST_PHASE);
      end else begin
        phase <= phase + 1'b1;
      end
    end

    assign combine = phase[PHASE_WIDTH-1];

    // butterfly
    assign extended_i = {stage_in_i[WIDTH-2], stage_in_i};
    assign extended_q = {stage_in_q[WIDTH-2], stage_in_q};
    assign sum_i = delay_i[DELAY-1] + extended_i;
    assign sum_q = delay_q[DELAY-1] + extended_q;
    assign difference_i = delay_i[DELAY-1] - extended_i;
    assign difference_q = delay_q[DELAY-1] - extended_q;

    always_ff @(posedge clk) begin
      if (combine) begin
        result_i <= sum_i;
        result_q <= sum_q;
        delay_i[0] <= difference_i;
        delay_q[0] <= difference_q;
      end else begin
        result_i <= delay_i[DELAY-1];
        result_q <= delay_q[DELAY-1];
        delay_i[0] <= extended_i;
        delay_q[0] <= extended_q;
      end
      for (int tap = 1; tap < DELAY; tap++) begin
        delay_i[tap] <= delay_i[tap-1];
        delay_q[tap] <= delay_q[tap-1];
      end
    end
  end

  assign out_i = g_stage[STAGES-1].result_i;
  assign out_q = g_stage[STAGES-1].result_q;

endmodule
