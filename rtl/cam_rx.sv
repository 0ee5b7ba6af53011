module cam_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic        tuser,

  input  logic        cfg_enable,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic [27:0] cfg_base,
  input  logic [1:0]  cfg_select,

  input  logic        room,
  input  logic        drained,

  output logic        pixel_valid,
  output logic [29:0] pixel_data,
  output logic        pixel_first,
  output logic        pixel_last,
  output logic        pixel_frame,
  output logic [10:0] pixel_row,
  output logic        pixel_last_row,

  output logic [10:0] last_column,
  output logic [10:0] last_row,
  output logic [27:0] base,
  output logic [1:0]  select,
  output logic        active,
  output logic        frame_done,
  output logic        protocol_error
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    FRAME  = 2'd1,
    FINISH = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        abandoned;
  logic [10:0] column;
  logic [10:0] row;
  logic [10:0] penult_column;
  logic [10:0] penult_row;
  logic        at_first_column;
  logic        at_last_column;
  logic        at_last_row;
  logic [2:0]  phase;

  logic accept;
  logic start;
  logic beat;
  logic line_end;
  logic bad;
  logic good;
  logic final_beat;
  logic throttle_now;
  logic throttle_next_line;
  logic throttle;

  // beat classification
  assign accept = tvalid & tready;
  assign start = (state == IDLE) & accept & tuser & cfg_enable;
  assign beat = start | ((state == FRAME) & accept);
  assign line_end = (state == FRAME) & at_last_column;
  assign bad = beat & (((state == FRAME) & tuser) | (tlast != line_end));
  assign good = beat & ~bad;
  assign final_beat = good & line_end & at_last_row;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = bad ? FINISH : FRAME;
        end
      end
      FRAME: begin
        if (bad | final_beat) begin
          state_next = FINISH;
        end
      end
      default: begin
        if (drained & ~pixel_valid) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // lines that complete a level-1 line take four beats in five cycles
  assign throttle_now = (~row[0] & (row != 11'd0)) | at_last_row;
  assign throttle_next_line = row[0] | (row == penult_row);
  assign throttle = (accept & line_end) ? throttle_next_line : throttle_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end
    else if (phase == 3'd4) begin
      phase <= 3'd0;
    end
    else begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end
    else begin
      case (state_next)
        IDLE:    tready <= 1'b1;
        FRAME:   tready <= room & ~(throttle & (phase == 3'd3));
        default: tready <= 1'b0;
      endcase
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      frame_done <= 1'b0;
      protocol_error <= 1'b0;
    end
    else begin
      state <= state_next;
      frame_done <= (state == FINISH) & (state_next == IDLE) & ~abandoned;
      protocol_error <= bad;
      if (beat) begin
        abandoned <= bad;
      end
    end
  end

  // settings of the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_column <= 11'd0;
      last_row <= 11'd0;
      penult_column <= 11'd0;
      penult_row <= 11'd0;
      base <= 28'd0;
      select <= 2'd0;
    end
    else if (start) begin
      last_column <= 11'(cfg_width - 12'd1);
      last_row <= 11'(cfg_height - 12'd1);
      penult_column <= 11'(cfg_width - 12'd2);
      penult_row <= 11'(cfg_height - 12'd2);
      base <= cfg_base;
      select <= cfg_select;
    end
  end

  // column and row counters
  always_ff @(posedge clk) begin
    if (!rst_n || state == FINISH) begin
      column <= 11'd0;
      row <= 11'd0;
      at_first_column <= 1'b1;
      at_last_column <= 1'b0;
      at_last_row <= 1'b0;
    end
    else if (good) begin
      if (line_end) begin
        column <= 11'd0;
        row <= row + 11'd1;
        at_first_column <= 1'b1;
        at_last_column <= 1'b0;
        at_last_row <= (row == penult_row);
      end
      else begin
        column <= column + 11'd1;
        at_first_column <= 1'b0;
        at_last_column <= ~start & (column == penult_column);
      end
    end
  end

  // pixel register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end
    else begin
      pixel_valid <= good;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      pixel_data <= tdata[29:0];
      pixel_first <= at_first_column;
      pixel_last <= line_end;
      pixel_frame <= start;
      pixel_row <= row;
      pixel_last_row <= at_last_row;
    end
  end

  assign active = (state != IDLE);

endmodule
