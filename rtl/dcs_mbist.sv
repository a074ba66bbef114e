// ----------------------------------------------------------------------
// dcs_mbist.sv
// MBIST controller for the eight slice engines
// ----------------------------------------------------------------------

module dcs_mbist
  import dcs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // MBIST_CTRL, tck domain
  input  logic            start,
  input  logic            force_start,
  input  logic [47:0]     select,

  // slices
  input  logic [7:0][7:0] map_sets,
  output logic            run,
  output logic [47:0]     slice_select,
  input  logic [7:0]      slice_done,
  input  logic [47:0]     slice_fail,

  // MBIST_STAT
  output logic            busy,
  output logic            refused,
  output logic            done,
  output logic [47:0]     fail
);

  // ----------------------------------------------------------------------
  // Start bit
  // ----------------------------------------------------------------------

  // The synchronizer is kept out of rst_n, so the start bit is already
  // known in the first cycle after a core reset.
  logic start_sync;

  dcs_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start),
    .q     (start_sync)
  );

  // Judge a new start only once the slices' map check after reset has
  // ended and its map_sets figures have crossed the status chains.
  logic [8:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 9'(MBIST_SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 9'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  logic       map_empty;
  logic [7:0] done_cleared;
  logic       started;
  logic       fresh;
  logic       resume;
  logic       accept;
  logic       refuse;
  logic       finish;

  // map_sets comes through the status chain, at most eight cycles old
  assign map_empty = (map_sets == '0);

  // A run cut short by rst_n is resumed without the map check, because the
  // maps then hold the run's own March data.
  assign fresh  = start_sync & ~started & ~done & ~busy & settled;
  assign resume = start_sync & started & ~done & ~busy;
  // The force bit serves production test at power-up, when the maps hold
  // unknown data that would refuse every run.
  assign accept = resume | (fresh & (map_empty | force_start));
  assign refuse = fresh & ~map_empty & ~force_start;
  assign finish = busy & (&(done_cleared & slice_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  assign run = busy;

  // The link stages delay run on its way out and done on its way back by
  // up to eight cycles each, so done can still show the previous run.
  // A slice counts as finished only once its done has been seen low since
  // busy rose.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_cleared <= '0;
    end else if (!busy) begin
      done_cleared <= '0;
    end else begin
      done_cleared <= done_cleared | ~slice_done;
    end
  end

  // started, done, refused and fail keep their values through rst_n, so a
  // completed run is not repeated after a core reset. A low start bit
  // clears the first three.
  always_ff @(posedge clk) begin
    if (!start_sync) begin
      started <= 1'b0;
      done    <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (accept) begin
        started <= 1'b1;
      end
      if (refuse | finish) begin
        done <= 1'b1;
      end
      if (refuse) begin
        refused <= 1'b1;
      end
    end
  end

  // A refused run also sets done and must show no fail flag.
  always_ff @(posedge clk) begin
    if (accept | refuse) begin
      fail <= '0;
    end else if (finish) begin
      fail <= slice_fail;
    end
  end

  // The select and force fields are written together with the start bit
  // and have settled by the time the synchronized start is high, so they
  // are captured without a synchronizer of their own.
  always_ff @(posedge clk) begin
    if (accept) begin
      slice_select <= select;
    end
  end

endmodule
