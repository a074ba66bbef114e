// ----------------------------------------------------------------------
// dcs_codec_link.sv
// One slice's stage of the top's link chains
// ----------------------------------------------------------------------

module dcs_codec_link #(
  parameter int SLICE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // gather, from the east neighbour
  input  logic                 up_valid,
  input  logic [1:0]           up_kind,
  input  logic [2:0]           up_slice,
  input  logic                 up_credit,
  input  logic [287:0]         up_data,

  // gather, from the slice
  input  logic                 slice_req_valid,
  output logic                 slice_req_ready,
  input  logic [1:0]           slice_req_kind,
  input  logic                 slice_req_credit,
  input  logic [287:0]         slice_req_data,

  // gather, to the west neighbour or the codec
  output logic                 down_valid,
  output logic [1:0]           down_kind,
  output logic [2:0]           down_slice,
  output logic                 down_credit,
  output logic [287:0]         down_data,

  // scatter, from the west neighbour or the codec
  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic [2:0]           in_slice,
  input  logic                 in_credit,
  input  logic [1:0]           in_status,
  input  logic [287:0]         in_data,

  // scatter, to the east neighbour
  output logic                 out_valid,
  output logic [1:0]           out_kind,
  output logic [2:0]           out_slice,
  output logic                 out_credit,
  output logic [1:0]           out_status,
  output logic [287:0]         out_data,

  // scatter, to the slice
  output logic                 slice_rsp_valid,
  output logic [1:0]           slice_rsp_kind,
  output logic                 slice_rsp_credit,
  output logic [1:0]           slice_rsp_status,
  output logic [287:0]         slice_rsp_data,

  // control, from the west neighbour or the cluster, slices SLICE to 7
  input  logic                 control_in_run,
  input  logic [7:SLICE][5:0]  control_in_select,
  input  logic [7:SLICE]       control_in_clear,

  // control, to this slice (slot SLICE) and the east neighbour
  output logic                 control_out_run,
  output logic [7:SLICE][5:0]  control_out_select,
  output logic [7:SLICE]       control_out_clear,

  // status, from this slice (slot SLICE) and the east neighbour
  input  logic [7:SLICE][7:0]  status_in_sets,
  input  logic [7:SLICE][7:0]  status_in_refused,
  input  logic [7:SLICE]       status_in_done,
  input  logic [7:SLICE][5:0]  status_in_fail,

  // status, to the west neighbour or the cluster
  output logic [7:SLICE][7:0]  status_out_sets,
  output logic [7:SLICE][7:0]  status_out_refused,
  output logic [7:SLICE]       status_out_done,
  output logic [7:SLICE][5:0]  status_out_fail
);

  localparam logic [2:0] SLICE_ID = 3'(SLICE);

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  // Each stage samples rst_n itself, as its slice does, so that no reset
  // net spans the strip and every stage enters reset within one edge of
  // the others. A reset handed on from stage to stage would travel no
  // faster than the responses ahead of it, which could then reach a slice
  // after a short reset has ended.
  logic reset_sync_q;
  logic rst_sync_n;

  dcs_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_q)
  );

  assign rst_sync_n = scan_mode ? rst_n : reset_sync_q;

  // ----------------------------------------------------------------------
  // Gather stage
  // ----------------------------------------------------------------------

  // The slice may insert only when the east neighbour's register is empty,
  // and never while this stage is in reset, because the slice can leave
  // reset a cycle earlier and its request would be lost.
  assign slice_req_ready = rst_sync_n & ~up_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= up_valid | (slice_req_valid & slice_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid) begin
      down_kind   <= up_kind;
      down_slice  <= up_slice;
      down_credit <= up_credit;
      down_data   <= up_data;
    end else begin
      down_kind   <= slice_req_kind;
      down_slice  <= SLICE_ID;
      down_credit <= slice_req_credit;
      down_data   <= slice_req_data;
    end
  end

  // ----------------------------------------------------------------------
  // Scatter stage
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_kind   <= in_kind;
    out_slice  <= in_slice;
    out_credit <= in_credit;
    out_status <= in_status;
    out_data   <= in_data;
  end

  assign slice_rsp_valid  = out_valid & (out_slice == SLICE_ID);
  assign slice_rsp_kind   = out_kind;
  assign slice_rsp_credit = out_credit;
  assign slice_rsp_status = out_status;
  assign slice_rsp_data   = out_data;

  // ----------------------------------------------------------------------
  // Control stage
  // ----------------------------------------------------------------------

  // Only the slots of this slice and the slices east of it pass here.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      control_out_run   <= 1'b0;
      control_out_clear <= '0;
    end else begin
      control_out_run   <= control_in_run;
      control_out_clear <= control_in_clear;
    end
  end

  always_ff @(posedge clk) begin
    control_out_select <= control_in_select;
  end

  // ----------------------------------------------------------------------
  // Status stage
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_out_done <= '0;
    end else begin
      status_out_done <= status_in_done;
    end
  end

  // counts and fail flags, data only
  always_ff @(posedge clk) begin
    status_out_sets    <= status_in_sets;
    status_out_refused <= status_in_refused;
    status_out_fail    <= status_in_fail;
  end

endmodule
