module axi_rd_arb
  import fpb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][1:0]  req_level,
  input  logic [3:0][10:0] req_row,
  input  logic [3:0][7:0]  req_group,
  input  logic [3:0][3:0]  req_len,

  input  logic [27:0]      rd_base0,
  input  logic [27:0]      rd_base1,

  output logic [3:0]       m_axi_arid,
  output logic [39:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  output logic             m_axi_arlock,
  output logic [3:0]       m_axi_arcache,
  output logic [2:0]       m_axi_arprot,
  output logic [3:0]       m_axi_arqos,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [3:0]       m_axi_rid,
  input  logic [255:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,

  output logic             mesh_read,
  output logic             mesh_eye,
  output logic [7:0]       mesh_addr,
  input  logic [127:0]     mesh_rdata,

  output logic             fill_valid,
  output logic [3:0]       fill_tag,
  output logic [255:0]     fill_data,
  output logic             fill_last,
  output logic             fill_err
);

  localparam logic [24:0] LEVEL1_BASE = LEVEL1_OFFSET[24:0];
  localparam logic [24:0] LEVEL2_BASE = LEVEL2_OFFSET[24:0];
  localparam int MESH_READ_ODD = 1;
  localparam int MESH_CAPTURE = 3;
  localparam int MESH_SEND = 4;

  logic [3:0]       slot_valid;
  logic [3:0][1:0]  slot_level;
  logic [3:0][10:0] slot_row;
  logic [3:0][7:0]  slot_group;
  logic [3:0][3:0]  slot_len;
  logic [3:0]       capture;
  logic [3:0]       take;
  logic [3:0]       eligible;
  logic [1:0]       last;
  logic             chosen;
  logic [1:0]       winner;

  logic             grant_valid;
  logic [1:0]       grant_slice;
  logic [1:0]       grant_level;
  logic [10:0]      grant_row;
  logic [7:0]       grant_group;
  logic [3:0]       grant_len;
  logic             grant_free;
  logic             address_load;
  logic [24:0]      offset;
  logic [27:0]      base;

  logic             mesh_busy;
  logic [1:0]       mesh_slice;
  logic [4:0]       mesh_row;
  logic [1:0]       mesh_beat;
  logic [2:0]       mesh_step;
  logic [127:0]     mesh_low;
  logic             mesh_send;
  logic [3:0]       mesh_wait;
  logic             mesh_starved;
  logic             beat_take;

  // request slots, one per slice
  assign capture = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      req_ready <= '0;
    end
    else begin
      slot_valid <= capture | (slot_valid & ~take);
      req_ready <= ~(capture | (slot_valid & ~take));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (capture[i]) begin
        slot_level[i] <= req_level[i];
        slot_row[i] <= req_row[i];
        slot_group[i] <= req_group[i];
        slot_len[i] <= req_len[i];
      end
    end
  end

  // round robin, one grant a cycle
  assign address_load = grant_valid && (!m_axi_arvalid || m_axi_arready);
  assign grant_free = !grant_valid || address_load;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (slot_level[i] == LEVEL_MESH) begin
        eligible[i] = slot_valid[i] && !mesh_busy;
      end
      else begin
        eligible[i] = slot_valid[i] && grant_free && !mesh_starved;
      end
    end
  end

  always_comb begin
    chosen = 1'b0;
    winner = last;
    for (int k = 1; k <= 4; k++) begin
      if (!chosen && eligible[2'(last + 2'(k))]) begin
        chosen = 1'b1;
        winner = 2'(last + 2'(k));
      end
    end
  end

  always_comb begin
    take = '0;
    take[winner] = chosen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end
    else if (chosen) begin
      last <= winner;
    end
  end

  // data request: grant register, then the address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end
    else if (grant_free) begin
      grant_valid <= chosen && slot_level[winner] != LEVEL_MESH;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_free) begin
      grant_slice <= winner;
      grant_level <= slot_level[winner];
      grant_row <= slot_row[winner];
      grant_group <= slot_group[winner];
      grant_len <= slot_len[winner];
    end
  end

  // a run stays within one row of its level, so row and group fields never
  // overlap and are joined without a carry
  always_comb begin
    case (grant_level)
      LEVEL1:  offset = LEVEL1_BASE | {2'd0, grant_row, grant_group[6:0], 5'd0};
      LEVEL2:  offset = LEVEL2_BASE | {3'd0, grant_row, grant_group[5:0], 5'd0};
      default: offset = {1'b0, grant_row, grant_group, 5'd0};
    endcase
  end

  assign base = grant_slice[1] ? rd_base1 : rd_base0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end
    else if (address_load) begin
      m_axi_arvalid <= 1'b1;
    end
    else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      m_axi_arid <= {grant_slice, grant_level};
      m_axi_araddr <= {base + 28'(offset[24:12]), offset[11:0]};
      m_axi_arlen <= {4'd0, grant_len};
    end
  end

  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_arqos = 4'd0;

  // mesh request: two sram words a beat, sent in cycles without a read beat
  assign beat_take = m_axi_rvalid && m_axi_rready;
  assign mesh_send = mesh_busy && mesh_step == 3'(MESH_SEND) && !beat_take;
  assign mesh_read = mesh_busy && mesh_step <= 3'(MESH_READ_ODD);
  assign mesh_eye = mesh_slice[1];
  assign mesh_addr = {mesh_row, mesh_beat, mesh_step[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_busy <= 1'b0;
    end
    else if (chosen && slot_level[winner] == LEVEL_MESH) begin
      mesh_busy <= 1'b1;
    end
    else if (mesh_send && mesh_beat == 2'd3) begin
      mesh_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!mesh_busy) begin
      mesh_slice <= winner;
      mesh_row <= slot_row[winner][4:0];
      mesh_beat <= '0;
      mesh_step <= '0;
    end
    else if (mesh_send) begin
      mesh_beat <= mesh_beat + 2'd1;
      mesh_step <= '0;
    end
    else if (mesh_step != 3'(MESH_SEND)) begin
      mesh_step <= mesh_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_step == 3'(MESH_CAPTURE)) begin
      mesh_low <= mesh_rdata;
    end
  end

  // once the beats of a mesh request have waited 15 cycles in all, no data request
  // is granted until the mesh request is done, so read data cannot starve it
  always_ff @(posedge clk) begin
    if (!rst_n || !mesh_busy) begin
      mesh_wait <= '0;
    end
    else if (mesh_step == 3'(MESH_SEND) && beat_take && !mesh_starved) begin
      mesh_wait <= mesh_wait + 4'd1;
    end
  end

  assign mesh_starved = &mesh_wait;

  // fill output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      fill_valid <= 1'b0;
    end
    else begin
      m_axi_rready <= 1'b1;
      fill_valid <= beat_take || mesh_send;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      fill_tag <= m_axi_rid;
      fill_data <= m_axi_rdata;
      fill_last <= m_axi_rlast;
      fill_err <= m_axi_rresp[1];
    end
    else begin
      fill_tag <= {mesh_slice, LEVEL_MESH};
      fill_data <= {mesh_rdata, mesh_low};
      fill_last <= mesh_beat == 2'd3;
      fill_err <= 1'b0;
    end
  end

endmodule
