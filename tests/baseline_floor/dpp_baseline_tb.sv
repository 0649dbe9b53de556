// Checks the subtracted baseline against the truncating model where B[7:0] = 128.
module dpp_baseline_tb;
  import dpp_pkg::*;

  localparam int STRIPS = 4;
  localparam int SAMPLES = 24;
  localparam int VECTORS = STRIPS * SAMPLES;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               valid_2 = 1'b0;
  logic [1:0]         slot_2 = '0;
  logic signed [11:0] sample_2 = '0;
  logic               valid_3 = 1'b0;
  logic               valid_4 = 1'b0;
  logic [1:0]         slot_3 = '0;
  logic [1:0]         slot_4 = '0;
  logic signed [12:0] y1_4;
  logic [79:0]        baseline_state;

  logic [11:0] vector_x [VECTORS];
  logic [12:0] vector_y1 [VECTORS];
  logic [19:0] vector_baseline [VECTORS];
  logic [47:0] words [VECTORS];

  int checked = 0;
  int failed = 0;

  dpp_baseline dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .valid_2        (valid_2),
    .slot_2         (slot_2),
    .sample_2       (sample_2),
    .valid_4        (valid_4),
    .slot_4         (slot_4),
    .base_shift     (4'd1),
    .update_gate    (4'hF),
    .y1_4           (y1_4),
    .baseline_state (baseline_state)
  );

  always #5 clk = ~clk;

  // PIPELINE
  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    slot_3 <= slot_2;
    valid_4 <= valid_3;
    slot_4 <= slot_3;
  end

  task automatic check(string name, int index, logic [19:0] got, logic [19:0] expected);
    checked++;
    if (got !== expected) begin
      failed++;
      if (failed <= 12)
        $display("MISMATCH %s: strip %0d sample %0d: got %0d, expected %0d", name, index % STRIPS,
                 index / STRIPS, $signed(got), $signed(expected));
    end
  endtask

  // CHECKS
  // Vector i enters stage 2 in cycle i; y1 leaves stage 4 two edges later, and B is written one
  // edge after that.
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BASELINE FLOOR FAIL: no +vectors");
      $finish;
    end
    $readmemh(path, words);
    for (int i = 0; i < VECTORS; i++) begin
      if ($isunknown(words[i]) || words[i][35:33] != 3'b0) begin
        $display("BASELINE FLOOR FAIL: vector %0d unread", i);
        $finish;
      end
      vector_x[i] = words[i][47:36];
      vector_y1[i] = words[i][32:20];
      vector_baseline[i] = words[i][19:0];
    end

    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    fork
      for (int i = 0; i < VECTORS; i++) begin
        valid_2 <= 1'b1;
        slot_2 <= 2'(i % STRIPS);
        sample_2 <= vector_x[i];
        @(posedge clk);
      end
      for (int i = 0; i < VECTORS; i++) begin
        repeat (i == 0 ? 2 : 1) @(posedge clk);
        #1 check("y1", i, 20'($signed(y1_4)), 20'($signed(vector_y1[i])));
      end
      for (int i = 0; i < VECTORS; i++) begin
        repeat (i == 0 ? 3 : 1) @(posedge clk);
        #1 check("B", i, baseline_state[20 * (i % STRIPS) +: 20], vector_baseline[i]);
      end
    join
    valid_2 <= 1'b0;

    if (checked == 2 * VECTORS && failed == 0)
      $display("BASELINE FLOOR PASS: %0d checks", checked);
    else
      $display("BASELINE FLOOR FAIL: %0d of %0d checks failed", failed, checked);
    $finish;
  end

endmodule
