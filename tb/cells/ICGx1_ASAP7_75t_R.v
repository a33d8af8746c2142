`timescale 1ns/1ps

// Behavioural model of the ICGx1 clock gating cell for simulation.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Latch open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  // ENABLE TIMING
  // In functional mode the enable may change only in the time step of a rising edge of CLK. A gate
  // behind another gate counts the edges that its clock would have had while held low, on the
  // shortest interval seen between its rising edges. A change from an unknown value at power-up is
  // not counted.
  realtime rise = -1.0;
  realtime period = 0.0;
  realtime since;
  real cycles;
  reg enable_before = 1'bx;

  always @(posedge CLK) begin
    if (rise >= 0.0 && $realtime - rise > 0.2 && (period == 0.0 || $realtime - rise < period)) begin
      period = $realtime - rise;
    end
    rise = $realtime;
  end

  always @(ENA) begin
    since = $realtime - rise;
    cycles = period > 0.0 ? since / period : 0.0;
    if (SE === 1'b0 && enable_before !== 1'bx && $realtime > 0.0 && rise >= 0.0
        && (since - period * $floor(cycles + 0.5) > 0.0005 || period * $floor(cycles + 0.5) - since > 0.0005)) begin
      $display("BENCH FAIL clock gate enable %m.ENA changed from %b to %b at %0.3f ns, %0.3f ns after the last rising edge of CLK",
               enable_before, ENA, $realtime, since);
      $fatal(1, "clock gate enable off the clock edge");
    end
    enable_before = ENA;
  end

endmodule
