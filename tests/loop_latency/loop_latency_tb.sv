// Loop latency: cycles from a lane's last partial product of a product to
// the cycle its alpha stands in the update unit's step-size register.
// Wraps the solver unit testbench and fails when the largest figure is above
// +limit (default 16) or when no product was measured.
`timescale 1ns/1ps

module loop_latency_tb;

  solver_tb bench ();

  int limit;
  int cycle = 0;
  int started [4];
  int worst = 0;
  int count = 0;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 16;
    for (int s = 0; s < 4; s++) started[s] = -1;
  end

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    if (bench.dut.u_mv_engine.last_partial && !bench.dut.u_mv_engine.init_s[6]) begin
      started[bench.dut.u_mv_engine.slot_s[6]] = cycle;
    end
    if (bench.dut.step_valid && bench.dut.step_alpha) begin
      int s;
      int latency;
      s = int'(bench.dut.step_slot);
      if (started[s] < 0) begin
        $display("LOOP FAIL alpha for side %0d without a product", s);
        $error("alpha without a product");
      end else begin
        // The step-size register takes alpha at this edge and holds it next cycle
        latency = cycle + 1 - started[s];
        if (latency > worst) worst = latency;
        count = count + 1;
        started[s] = -1;
      end
    end
  end

  final begin
    $display("FIGURE loop_latency_cycles %0d over %0d products, limit %0d", worst, count, limit);
    if (count == 0) begin
      $display("LOOP FAIL no product measured");
      $error("no product measured");
    end else if (worst > limit) begin
      $display("LOOP FAIL %0d cycles above the limit of %0d", worst, limit);
      $error("loop latency above the limit");
    end else begin
      $display("LOOP PASS");
    end
  end

endmodule
