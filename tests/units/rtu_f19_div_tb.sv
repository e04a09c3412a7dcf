// Unit testbench of rtu_f19_div against vectors from the reference model, with random enables.
module rtu_f19_div_tb;

  localparam int STAGES = rtu_pkg::F19_DIV_STAGES;
  localparam int DEPTH = 64;

  logic        clk = 1'b0;
  logic        enable;
  logic [18:0] a;
  logic [18:0] b;
  logic [18:0] y;

  rtu_f19_div dut (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .y(y)
  );

  always #5 clk = ~clk;

  initial begin
    string       path;
    int          file;
    int          issued;
    int          real_count;
    int          checked;
    int          errors;
    int          idle_cycles;
    int          index;
    logic        more;
    logic [18:0] next_a;
    logic [18:0] next_b;
    logic [18:0] next_y;
    logic [18:0] expected [DEPTH];
    logic [37:0] operands [DEPTH];

    issued = 0;
    real_count = 0;
    checked = 0;
    errors = 0;
    idle_cycles = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    enable = 1'b0;
    a = '0;
    b = '0;
    more = $fscanf(file, "%h %h %h", next_a, next_b, next_y) == 3;

    // One operation per enabled cycle, and garbage on the inputs while the
    // enable is low, which the registers must ignore. Non-finite operands
    // follow the last vector to push it out.
    while (more || checked < real_count) begin
      @(negedge clk);
      enable = ($urandom % 4) != 0;
      if (enable) begin
        if (more) begin
          a = next_a;
          b = next_b;
          expected[issued % DEPTH] = next_y;
          real_count++;
          more = $fscanf(file, "%h %h %h", next_a, next_b, next_y) == 3;
        end else begin
          a = 19'h3FE00;
          b = 19'h3FE00;
          expected[issued % DEPTH] = 19'h3FE00;
        end
        operands[issued % DEPTH] = {a, b};
        issued++;
      end else begin
        a = 19'($urandom);
        b = 19'($urandom);
        idle_cycles++;
      end

      // The result of operation issued - STAGES shows until the next enabled edge.
      @(posedge clk);
      #1;
      if (issued >= STAGES) begin
        index = issued - STAGES;
        if (y !== expected[index % DEPTH]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH %05x / %05x: got %05x, expected %05x", operands[index % DEPTH][37:19], operands[index % DEPTH][18:0], y, expected[index % DEPTH]);
          end
        end
        if (index < real_count) begin
          checked = index + 1;
        end
      end
    end
    $display("rtu_f19_div: %0d vectors, %0d mismatches, %0d idle cycles", checked, errors, idle_cycles);
    if (errors == 0 && checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
