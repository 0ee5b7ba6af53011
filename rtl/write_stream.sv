module write_stream #(
  parameter int DEPTH = 4,
  parameter int GROUP_BITS = 8,
  parameter int ROW_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,
  input  logic [GROUP_BITS-1:0] last_group,

  input  logic                  in_valid,
  input  logic [29:0]           in_pixel,

  output logic                  request,
  output logic [2:0]            length,
  output logic [GROUP_BITS-1:0] group,
  output logic [ROW_BITS-1:0]   row,
  input  logic                  grant,

  input  logic                  pop,
  output logic [239:0]          head_data,

  output logic [5:0]            stored,
  output logic                  holding
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [29:0]             slot [DEPTH][8];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2:0]              lane;
  logic [2:0]              position;
  logic [2:0]              count;
  logic [2:0]              avail;
  logic                    complete;
  logic [GROUP_BITS:0]     to_row_end;
  logic [4:0]              to_boundary;
  logic                    row_done;

  // packing, eight pixels to a beat; a restart comes with the first pixel of a frame
  assign position = restart ? 3'd0 : lane;
  assign complete = in_valid & (position == 3'd7);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_pointer][position] <= in_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      lane <= 3'd0;
      count <= 3'd0;
      avail <= 3'd0;
    end
    else begin
      lane <= position + {2'd0, in_valid};
      if (complete) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {2'd0, complete} - {2'd0, pop};
      avail <= avail + {2'd0, complete} - (grant ? length : 3'd0);
    end
  end

  assign head_data = {slot[read_pointer][7], slot[read_pointer][6], slot[read_pointer][5], slot[read_pointer][4],
                      slot[read_pointer][3], slot[read_pointer][2], slot[read_pointer][1], slot[read_pointer][0]};

  // burst length: the beats at hand, cut at the row end and at 16-beat boundaries
  assign to_row_end = {1'b0, last_group} - {1'b0, group} + 1'b1;
  assign to_boundary = 5'd16 - {1'b0, group[3:0]};

  always_comb begin
    length = avail;
    if (to_row_end < {{(GROUP_BITS-2){1'b0}}, length}) begin
      length = to_row_end[2:0];
    end
    if (to_boundary < {2'd0, length}) begin
      length = to_boundary[2:0];
    end
  end

  assign request = (avail != 3'd0);
  assign row_done = ({{(GROUP_BITS-2){1'b0}}, length} == to_row_end);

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
  assign holding = (count != 3'd0);

endmodule
