// Unit testbench of rtu_f32_sub against vectors from the reference model.
module rtu_f32_sub_tb;

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] y;
  logic [31:0] expected;

  rtu_f32_sub dut (
    .a(a),
    .b(b),
    .y(y)
  );

  initial begin
    string path;
    int    file;
    int    count;
    int    errors;

    count = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", a, b, expected) == 3) begin
      #1;
      count++;
      if (y !== expected) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH %08x - %08x: got %08x, expected %08x", a, b, y, expected);
        end
      end
    end
    $display("rtu_f32_sub: %0d vectors, %0d mismatches", count, errors);
    if (errors == 0 && count > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
