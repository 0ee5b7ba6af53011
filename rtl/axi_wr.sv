module axi_wr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       restart,
  input  logic [1:0][27:0] base,
  input  logic [1:0][10:0] last_column,
  input  logic [1:0]       level0_valid,
  input  logic [1:0][29:0] level0_pixel,
  input  logic [1:0]       level1_valid,
  input  logic [1:0][29:0] level1_pixel,
  input  logic [1:0]       level2_valid,
  input  logic [1:0][29:0] level2_pixel,
  input  logic [1:0][3:0]  pending1,
  input  logic [1:0][3:0]  pending2,
  output logic [1:0]       room,
  output logic [1:0]       idle,
  output logic             write_err,

  output logic [3:0]       m_axi_awid,
  output logic [39:0]      m_axi_awaddr,
  output logic [7:0]       m_axi_awlen,
  output logic [2:0]       m_axi_awsize,
  output logic [1:0]       m_axi_awburst,
  output logic             m_axi_awlock,
  output logic [3:0]       m_axi_awcache,
  output logic [2:0]       m_axi_awprot,
  output logic [3:0]       m_axi_awqos,
  output logic             m_axi_awvalid,
  input  logic             m_axi_awready,
  output logic [255:0]     m_axi_wdata,
  output logic [31:0]      m_axi_wstrb,
  output logic             m_axi_wlast,
  output logic             m_axi_wvalid,
  input  logic             m_axi_wready,
  input  logic [3:0]       m_axi_bid,
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready
);

  localparam int STREAMS = 6;
  localparam int OUTSTANDING = 8;

  // streams 0 to 2 are levels 0 to 2 of eye 0, streams 3 to 5 those of eye 1
  logic [STREAMS-1:0]       request;
  logic [STREAMS-1:0][1:0]  length;
  logic [STREAMS-1:0][24:0] offset;
  logic [STREAMS-1:0]       grant;
  logic [STREAMS-1:0]       pop;
  logic [239:0]             head_data [STREAMS];
  logic [239:0]             beat_data;
  logic [2:0]               source;
  logic [STREAMS-1:0][4:0]  stored;
  logic [STREAMS-1:0]       holding;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic [7:0]  group0;
    logic [10:0] row0;
    logic [6:0]  group1;
    logic [9:0]  row1;
    logic [5:0]  group2;
    logic [8:0]  row2;

    write_stream #(
      .GROUP_BITS (8),
      .ROW_BITS   (11)
    ) u_level0 (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .restart    (restart[e]),
      .last_group (last_column[e][10:3]),
      .in_valid   (level0_valid[e]),
      .in_pixel   (level0_pixel[e]),
      .request    (request[3*e]),
      .length     (length[3*e]),
      .group      (group0),
      .row        (row0),
      .grant      (grant[3*e]),
      .select     (source == 3'(3*e)),
      .pop        (pop[3*e]),
      .head_data  (head_data[3*e]),
      .stored     (stored[3*e]),
      .holding    (holding[3*e])
    );

    write_stream #(
      .GROUP_BITS (7),
      .ROW_BITS   (10)
    ) u_level1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .restart    (restart[e]),
      .last_group (last_column[e][10:4]),
      .in_valid   (level1_valid[e]),
      .in_pixel   (level1_pixel[e]),
      .request    (request[3*e+1]),
      .length     (length[3*e+1]),
      .group      (group1),
      .row        (row1),
      .grant      (grant[3*e+1]),
      .select     (source == 3'(3*e+1)),
      .pop        (pop[3*e+1]),
      .head_data  (head_data[3*e+1]),
      .stored     (stored[3*e+1]),
      .holding    (holding[3*e+1])
    );

    write_stream #(
      .GROUP_BITS (6),
      .ROW_BITS   (9)
    ) u_level2 (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .restart    (restart[e]),
      .last_group (last_column[e][10:5]),
      .in_valid   (level2_valid[e]),
      .in_pixel   (level2_pixel[e]),
      .request    (request[3*e+2]),
      .length     (length[3*e+2]),
      .group      (group2),
      .row        (row2),
      .grant      (grant[3*e+2]),
      .select     (source == 3'(3*e+2)),
      .pop        (pop[3*e+2]),
      .head_data  (head_data[3*e+2]),
      .stored     (stored[3*e+2]),
      .holding    (holding[3*e+2])
    );

    // offsets in the buffer: level 1 at 16 MB, level 2 at 20 MB
    assign offset[3*e] = {1'b0, row0, group0, 5'd0};
    assign offset[3*e+1] = {3'b100, row1, group1, 5'd0};
    assign offset[3*e+2] = {5'b10100, row2, group2, 5'd0};

    // room for every pixel that the intake and the pyramid may still deliver
    logic [6:0] need0;
    logic [6:0] need1;
    logic [6:0] need2;

    assign need0 = {2'd0, stored[3*e]} + 7'd3;
    assign need1 = {2'd0, stored[3*e+1]} + {3'd0, pending1[e]} + 7'd5;
    assign need2 = {2'd0, stored[3*e+2]} + {3'd0, pending2[e]} + {4'd0, pending1[e][3:1]} + 7'd8;
    assign room[e] = (need0 <= 7'd23) & (need1 <= 7'd23) & (need2 <= 7'd23);
  end

  // round-robin grant, one burst at a time
  logic [2:0]  turn;
  logic [3:0]  outstanding;
  logic [2:0]  order_count;
  logic        stage_valid;
  logic        stage_eye;
  logic [1:0]  stage_length;
  logic [24:0] stage_offset;
  logic        allow;
  logic [2:0]  chosen;
  logic        found;

  assign allow = (~stage_valid | ~m_axi_awvalid) & (outstanding != 4'(OUTSTANDING)) & (order_count != 3'd4);

  always_comb begin
    found = 1'b0;
    chosen = 3'd0;
    for (int k = 2 * STREAMS - 1; k >= 0; k--) begin
      if (request[k % STREAMS] && (k >= STREAMS || 3'(k) >= turn) && (k < STREAMS || 3'(k - STREAMS) < turn)) begin
        found = 1'b1;
        chosen = 3'(k % STREAMS);
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[chosen] = allow & found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 3'd0;
    end
    else if (allow & found) begin
      turn <= (chosen == 3'(STREAMS - 1)) ? 3'd0 : chosen + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else if (allow & found) begin
      stage_valid <= 1'b1;
    end
    else if (~m_axi_awvalid) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allow & found) begin
      stage_eye <= (chosen >= 3'd3);
      stage_length <= length[chosen];
      stage_offset <= offset[chosen];
    end
  end

  // write address channel
  // The address registers load only while awvalid is low, so that m_axi_awready, which comes late in the cycle,
  // reaches the valid flop alone. An accepted address leaves the channel idle for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
    end
    else if (m_axi_awvalid) begin
      m_axi_awvalid <= ~m_axi_awready;
    end
    else begin
      m_axi_awvalid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid & ~m_axi_awvalid) begin
      m_axi_awaddr <= {base[stage_eye] + {15'd0, stage_offset[24:12]}, stage_offset[11:0]};
      m_axi_awlen <= {7'd0, stage_length[1]};
    end
  end

  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awqos = 4'd0;

  // write data in the order of the addresses
  logic [1:0]  order_write;
  logic [1:0]  order_read;
  logic [2:0]  order_stream [4];
  logic [1:0]  order_length [4];
  logic        beat;
  logic        load;
  logic        order_pop;
  logic [2:0]  order_kept;
  logic [2:0]  order_popped;

  assign source = order_stream[order_read];

  always_comb begin
    beat_data = '0;
    for (int t = 0; t < STREAMS; t++) begin
      beat_data = beat_data | head_data[t];
    end
  end
  assign load = (order_count != 3'd0) & (~m_axi_wvalid | m_axi_wready);
  assign order_pop = load & (beat | (order_length[order_read] == 2'd1));

  // m_axi_wready comes late in the cycle, so it only picks one of two counts made ahead
  assign order_kept = order_count + {2'd0, allow & found};
  assign order_popped = order_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 2'd0;
      order_read <= 2'd0;
      order_count <= 3'd0;
      beat <= 1'b0;
    end
    else begin
      if (allow & found) begin
        order_write <= order_write + 2'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 2'd1;
        beat <= 1'b0;
      end
      else if (load) begin
        beat <= 1'b1;
      end
      order_count <= order_pop ? order_popped : order_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (allow & found) begin
      order_stream[order_write] <= chosen;
      order_length[order_write] <= length[chosen];
    end
  end

  always_comb begin
    pop = '0;
    pop[source] = load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
    end
    else if (~m_axi_wvalid | m_axi_wready) begin
      m_axi_wvalid <= (order_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < 8; k++) begin
        m_axi_wdata[32*k +: 32] <= {2'b00, beat_data[30*k +: 30]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wlast <= 1'b0;
    end
    else if (load) begin
      m_axi_wlast <= order_pop;
    end
  end

  assign m_axi_wstrb = '1;

  // write responses, in the order of the addresses
  logic       response_valid;
  logic       response_error;
  logic [7:0] response_eye;
  logic [2:0] issue_pointer;
  logic [2:0] response_pointer;
  logic [1:0][3:0] eye_outstanding;
  logic       done_eye;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end
    else begin
      m_axi_bready <= 1'b1;
      response_valid <= m_axi_bvalid & m_axi_bready;
      response_error <= m_axi_bvalid & m_axi_bready & (m_axi_bresp != 2'b00);
    end
  end

  assign write_err = response_error;
  assign done_eye = response_eye[response_pointer];

  always_ff @(posedge clk) begin
    if (allow & found) begin
      response_eye[issue_pointer] <= (chosen >= 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= 3'd0;
      response_pointer <= 3'd0;
      outstanding <= 4'd0;
      eye_outstanding <= '0;
    end
    else begin
      if (allow & found) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (response_valid) begin
        response_pointer <= response_pointer + 3'd1;
      end
      outstanding <= outstanding + {3'd0, allow & found} - {3'd0, response_valid};
      for (int e = 0; e < 2; e++) begin
        eye_outstanding[e] <= eye_outstanding[e] + {3'd0, allow & found & ((chosen >= 3'd3) == e[0])}
                              - {3'd0, response_valid & (done_eye == e[0])};
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_idle
    assign idle[e] = ~(|holding[3*e +: 3]) & (eye_outstanding[e] == 4'd0);
  end

endmodule
