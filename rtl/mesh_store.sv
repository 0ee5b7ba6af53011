module mesh_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         commit_valid,
  input  logic [136:0] commit_data,
  input  logic [1:0]   mesh_ready,
  output logic         commit_ok,

  input  logic         read,
  input  logic         read_eye,
  input  logic [7:0]   read_addr,
  output logic [127:0] rdata
);

  logic         commit_eye;
  logic [7:0]   commit_addr;
  logic         commit_write;
  logic [1:0]   write_hit;
  logic [1:0]   read_hit;
  logic [1:0]   ram_read;
  logic [1:0]   ram_write;
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata [2];
  logic         rdata_load;
  logic         rdata_eye;

  assign commit_eye = commit_data[136];
  assign commit_addr = commit_data[135:128];
  assign commit_write = rst_n && mesh_ready[commit_eye];

  // the answer to a request met in reset is a refusal; it is held until the next request
  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_ok <= commit_write;
    end
  end

  // sram inputs, a write takes its sram's port before a read
  assign write_hit = {commit_eye, !commit_eye} & {2{commit_valid && commit_write}};
  assign read_hit = {read_eye, !read_eye} & {2{read}} & ~write_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read <= '0;
      ram_write <= '0;
    end
    else begin
      ram_read <= read_hit;
      ram_write <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (write_hit[e]) begin
        ram_addr[e] <= commit_addr;
      end
      else if (read_hit[e]) begin
        ram_addr[e] <= read_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      ram_wdata <= commit_data[127:0];
    end
  end

  sram_256x128 u_ram0 (
    .clk   (clk),
    .read  (ram_read[0]),
    .write (ram_write[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  sram_256x128 u_ram1 (
    .clk   (clk),
    .read  (ram_read[1]),
    .write (ram_write[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  // read data registered in the cycle after the sram read, held until the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_load <= 1'b0;
    end
    else begin
      rdata_load <= |ram_read;
    end
  end

  always_ff @(posedge clk) begin
    rdata_eye <= ram_read[1];
    if (rdata_load) begin
      rdata <= rdata_eye ? ram_rdata[1] : ram_rdata[0];
    end
  end

endmodule
