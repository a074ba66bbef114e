// ----------------------------------------------------------------------
// dcs_slice_mbist.sv
// March C- engine and map clear for one slice
// ----------------------------------------------------------------------

module dcs_slice_mbist (
  input  logic                  clk,
  input  logic                  rst_n,

  // MBIST controller
  input  logic                  run,
  input  logic [5:0]            select,
  output logic                  done,
  output logic [5:0]            fail,

  // slice
  input  logic                  idle,
  output logic                  active,
  input  logic                  map_clear,
  output logic                  map_clear_busy,
  output logic                  map_cleared,

  // wrapper test ports
  output logic                  map_test_en,
  output logic [4:0]            test_ce,
  output logic                  test_we,
  output logic [7:0]            test_addr,
  output logic                  test_wbit,
  output logic                  rf_test_re,
  output logic                  rf_test_we,

  // macro read data, k = 0 to 3, map, register file
  input  logic [3:0][255:0]     ram_rdata,
  input  logic [31:0]           map_rdata,
  input  logic [63:0]           rf_rdata
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_MARCH,
    ENGINE_CHECK,
    ENGINE_DONE,
    ENGINE_CLEAR
  } engine_state_t;

  engine_state_t state;

  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       clear_pending;

  // ----------------------------------------------------------------------
  // March C- sequence
  // ----------------------------------------------------------------------

  // Elements 0 to 5 are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down
  // and r0 up. Every element sweeps 256 addresses, and the 64-word macros
  // take part only at addresses 0 to 63, so all six run in parallel and a
  // run takes 2,560 cycles.
  logic       marching;
  logic       clearing;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       low_range;
  logic [7:0] last_address;
  logic       at_last;
  logic       element_end;
  logic [7:0] next_start;

  assign marching     = (state == ENGINE_MARCH);
  assign clearing     = (state == ENGINE_CLEAR);
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign op_write     = (element == 3'd0) | phase;
  assign low_range    = (address[7:6] == 2'b00);
  assign last_address = descending ? 8'h00 : 8'hFF;
  assign at_last      = (address == last_address);
  assign element_end  = at_last & (phase | ~two_ops);
  assign next_start   = ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;

  always_ff @(posedge clk) begin
    if (!(marching | clearing)) begin
      element <= 3'd0;
      address <= 8'h00;
      phase   <= 1'b0;
    end else if (two_ops & ~phase) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (at_last) begin
        element <= element + 3'd1;
        address <= next_start;
      end else if (descending) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Engine state
  // ----------------------------------------------------------------------

  logic march_end;
  logic clear_end;

  assign march_end = marching & (element == 3'd5) & element_end;
  assign clear_end = clearing & at_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
    end else begin
      case (state)
        ENGINE_IDLE : begin
          if (run) begin
            state <= ENGINE_WAIT;
          end else if (clear_pending & idle) begin
            state <= ENGINE_CLEAR;
          end
        end
        ENGINE_WAIT : begin
          if (!run) begin
            state <= ENGINE_IDLE;
          end else if (idle) begin
            state <= ENGINE_MARCH;
          end
        end
        ENGINE_MARCH : begin
          if (march_end) begin
            state <= ENGINE_CHECK;
          end
        end
        ENGINE_CHECK : begin
          state <= ENGINE_DONE;
        end
        ENGINE_DONE : begin
          if (!run) begin
            state <= ENGINE_IDLE;
          end
        end
        ENGINE_CLEAR : begin
          if (clear_end) begin
            state <= ENGINE_IDLE;
          end
        end
        default : begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // A run also zeroes the map, so it takes the place of a pending clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (map_clear) begin
      clear_pending <= 1'b1;
    end else if ((state == ENGINE_IDLE) & ~run & idle) begin
      clear_pending <= 1'b0;
    end else if ((state == ENGINE_WAIT) & run & idle) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_cleared <= 1'b0;
    end else begin
      map_cleared <= (state == ENGINE_CHECK) | clear_end;
    end
  end

  assign active         = (state == ENGINE_MARCH) | (state == ENGINE_CHECK) | (state == ENGINE_DONE);
  assign done           = (state == ENGINE_DONE);
  assign map_clear_busy = clear_pending | clearing;

  // ----------------------------------------------------------------------
  // Test ports
  // ----------------------------------------------------------------------

  // The map joins element 0 even when it is not selected, so every run
  // leaves it zeroed.
  assign map_test_en = active | clearing;
  assign test_ce[0]  = marching & select[0] & low_range;
  assign test_ce[1]  = marching & select[1] & low_range;
  assign test_ce[2]  = marching & select[2] & low_range;
  assign test_ce[3]  = marching & select[3] & low_range;
  assign test_ce[4]  = (marching & (select[4] | (element == 3'd0))) | clearing;
  assign test_we     = op_write;

  // The map takes each slot's tag word ahead of its key word (address bit
  // 0 inverted), so that the first write of a zeroing already breaks a
  // check pattern. A core reset in that first cycle then clears the map,
  // where a zeroed key beside intact patterns kept it with a hole. The
  // same order serves every macro and leaves March C- as it is.
  assign test_addr   = {address[7:1], ~address[0]};
  assign test_wbit   = element[0];
  assign rf_test_re  = marching & select[5] & low_range & ~op_write;
  assign rf_test_we  = marching & select[5] & low_range & op_write;

  // ----------------------------------------------------------------------
  // Read check
  // ----------------------------------------------------------------------

  // Read data arrives one cycle after the read, and is compared with the
  // value expected then.
  logic [5:0] check_read;
  logic       check_value;
  logic [5:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= '0;
    end else begin
      check_read <= {rf_test_re, test_ce & {5{~op_write}}};
    end
  end

  always_ff @(posedge clk) begin
    check_value <= ~element[0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mismatch[k] = (ram_rdata[k] != {256{check_value}});
    end
    mismatch[4] = (map_rdata != {32{check_value}});
    mismatch[5] = (rf_rdata != {64{check_value}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((state == ENGINE_WAIT) & run & idle) begin
      fail <= '0;
    end else begin
      fail <= fail | (check_read & mismatch);
    end
  end

endmodule
