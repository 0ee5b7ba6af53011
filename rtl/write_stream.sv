module write_stream #(
  parameter int GROUP_BITS = 8,
  parameter int ROW_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  restart,
  input  logic [GROUP_BITS-1:0] last_group,

  input  logic                  in_valid,
  input  logic [29:0]           in_pixel,

  output logic                  request,
  output logic [1:0]            length,
  output logic [GROUP_BITS-1:0] group,
  output logic [ROW_BITS-1:0]   row,
  input  logic                  grant,

  input  logic                  select,
  input  logic                  pop,
  output logic [239:0]          head_data,

  output logic [4:0]            stored,
  output logic                  holding
);

  logic [29:0]  pack [7];
  logic [239:0] slot0;
  logic [239:0] slot1;
  logic         write_pointer;
  logic         read_pointer;
  logic [2:0]   lane;
  logic [2:0]   position;
  logic [1:0]   count;
  logic [1:0]   avail;
  logic         complete;
  logic         row_done;

  // packing, eight pixels to a beat; a restart comes with the first pixel of a frame
  assign position = restart ? 3'd0 : lane;
  assign complete = in_valid & (position == 3'd7);

  // the wide registers load whole words behind their own clock gates, so they need no hold multiplexers
  logic pack_clk;

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    for (int k = 0; k < 6; k++) begin
      pack[k] <= pack[k+1];
    end
    pack[6] <= in_pixel;
  end

  logic [239:0] beat;
  logic         slot0_clk;
  logic         slot1_clk;

  assign beat = {in_pixel, pack[6], pack[5], pack[4], pack[3], pack[2], pack[1], pack[0]};

  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (complete & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (complete & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= beat;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      lane <= 3'd0;
      count <= 2'd0;
      avail <= 2'd0;
    end
    else begin
      lane <= position + {2'd0, in_valid};
      write_pointer <= write_pointer ^ complete;
      read_pointer <= read_pointer ^ pop;
      count <= count + {1'b0, complete} - {1'b0, pop};
      avail <= avail + {1'b0, complete} - (grant ? length : 2'd0);
    end
  end

  // the writer ORs the heads of all streams, so an unselected one gives 0
  assign head_data = ({240{select & ~read_pointer}} & slot0) | ({240{select & read_pointer}} & slot1);

  // two beats go together unless the row ends or a 16-beat boundary comes first
  assign length = ((avail == 2'd2) & (group != last_group) & (group[3:0] != 4'hF)) ? 2'd2 : 2'd1;
  assign request = (avail != 2'd0);
  assign row_done = (group == last_group) | ((length == 2'd2) & (group + 1'b1 == last_group));

  // address of the next burst
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      group <= '0;
      row <= '0;
    end
    else if (grant) begin
      if (row_done) begin
        group <= '0;
        row <= row + 1'b1;
      end
      else begin
        group <= group + GROUP_BITS'(length);
      end
    end
  end

  assign stored = {count, lane};
  assign holding = (count != 2'd0);

endmodule
