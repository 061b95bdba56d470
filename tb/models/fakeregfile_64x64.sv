// activity record of the bank macros, for a bench that checks the banks across a
// scan shift without naming any path inside the design: the bench announces the
// phases by these variables, and every macro model keeps its own contents and
// counts its own enabled edges against them
package fakeregfile_activity_pkg;
  int track_request = 0;    // each change: start recording which words are written
  int snapshot_request = 0; // each change: copy the contents, stop recording
  int compare_request = 0;  // each change: compare the contents with the copy
  bit shift = 1'b0;         // scan_en is high at the design's pin
  int models = 0;           // models that took the snapshot
  int words_written = 0;    // distinct words written between track and snapshot
  int full_models = 0;      // models with all 64 words written
  int compared_models = 0;
  int words_compared = 0;
  int words_changed = 0;
  int wen_edges = 0;        // write clock edges with wen_in high while shift was high at this and the last edge
  int ren_edges = 0;        // the same for the read port
  int late_writes = 0;      // writes after the snapshot outside the shift
endpackage

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  // imported, since Icarus writes a package's variables only by their plain names
  import fakeregfile_activity_pkg::*;

  logic [63:0] memory [64];

  // read returns the old word when the same address is written at this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read and write of one address at one edge
  // the check starts once both ports have been idle for 16 edges in a row,
  // because before the design's reset has acted its enables carry whatever
  // the flops held
  int idle_edges = 0;

  always @(posedge rclk) begin
    if (ren_in || wen_in) begin
      idle_edges <= (idle_edges >= 16) ? idle_edges : 0;
    end else if (idle_edges < 16) begin
      idle_edges <= idle_edges + 1;
    end
    if (idle_edges >= 16 && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_64x64 %m: read and write of address %0d at one edge", raddr_in);
    end
  end

  // activity record (fakeregfile_activity_pkg, imported above)
  // shift counts from the edge after it was first seen high, to allow for scan_en's own propagation
  logic [63:0] snapshot [64];
  logic [63:0] written = '0;
  bit tracking = 1'b0;
  bit holding = 1'b0;
  bit shift_write = 1'b0;
  bit shift_read = 1'b0;
  int bank_wen_edges = 0;
  int bank_ren_edges = 0;
  int changed;
  int track_seen = 0;
  int snapshot_seen = 0;
  int compare_seen = 0;

  always @(posedge wclk) begin
    if (shift && shift_write && wen_in) begin
      bank_wen_edges++;
      wen_edges++;
    end else if (holding && wen_in) begin
      late_writes++;
    end
    if (tracking && wen_in)
      written[waddr_in] = 1'b1;
    shift_write = shift;
  end

  always @(posedge rclk) begin
    if (shift && shift_read && ren_in) begin
      bank_ren_edges++;
      ren_edges++;
    end
    shift_read = shift;
  end

  // each request acts once, however often the simulator wakes the block for it
  always @(track_request) begin
    if (track_request != track_seen) begin
      track_seen = track_request;
      written = '0;
      tracking = 1'b1;
    end
  end

  always @(snapshot_request) begin
    if (snapshot_request != snapshot_seen) begin
      snapshot_seen = snapshot_request;
      tracking = 1'b0;
      holding = 1'b1;
      for (int a = 0; a < 64; a++)
        snapshot[a] = memory[a];
      models++;
      words_written += $countones(written);
      if (&written)
        full_models++;
    end
  end

  always @(compare_request) begin
    if (compare_request != compare_seen) begin
      compare_seen = compare_request;
      holding = 1'b0;
      changed = 0;
      for (int a = 0; a < 64; a++)
        if (memory[a] !== snapshot[a])
          changed++;
      compared_models++;
      words_compared += 64;
      words_changed += changed;
      if (changed != 0 || bank_wen_edges != 0 || bank_ren_edges != 0)
        $display("bank %m: %0d words changed, wen high at %0d and ren high at %0d edges in the shift", changed,
                 bank_wen_edges, bank_ren_edges);
    end
  end

endmodule
