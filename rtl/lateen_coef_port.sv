// Coefficient memory access, active-half bits and crossfade state of one carrier.
module lateen_coef_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_start,
  input  logic        coef_read,
  input  logic [4:0]  coef_index,
  input  logic        coef_frame_end,
  input  logic [2:0]  preset,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [2:0]  cmd_preset,
  input  logic [4:0]  cmd_index,
  input  logic [15:0] cmd_value,
  input  logic [3:0]  cmd_length,
  input  logic [7:0]  cmd_active,
  output logic        cmd_done,
  output logic        cmd_refused,

  output logic        fading,
  output logic [2:0]  fade_preset,
  output logic [8:0]  fade_alpha,
  output logic [7:0]  active_half,
  output logic        fade_end,

  output logic        sram_chip_enable,
  output logic        sram_write_enable,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data,

  output logic [31:0] coef_word,
  output logic        coef_select,
  output logic [8:0]  coef_alpha,
  input  logic        test_se
);

  localparam logic [1:0] OP_LOAD_STANDBY = 2'd0;
  localparam logic [1:0] OP_LOAD_BOTH    = 2'd1;
  localparam logic [1:0] OP_CROSSFADE    = 2'd2;
  localparam logic [1:0] OP_SET_ACTIVE   = 2'd3;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_WAIT_PIN,
    LOAD_WAIT_MACRO,
    LOAD_MERGE,
    LOAD_WRITE
  } load_state_t;

  load_state_t load_state;
  logic [2:0]  load_preset;
  logic [4:0]  load_index;
  logic [15:0] load_value;
  logic        accept;
  logic        refuse;
  logic        issue_read;
  logic        issue_write;
  logic        write_data_load;

  logic [3:0]  fade_length;
  logic        fade_final;
  logic [8:0]  alpha_next;
  logic [2:0]  frame_preset;
  logic        frame_select;
  logic [8:0]  frame_alpha;
  logic [2:0]  select_pipe;
  logic [2:0][8:0] alpha_pipe;

  logic        load_clk;
  logic        write_data_clk;
  logic        frame_clk;

  // COMMAND CHECK
  always_comb begin
    case (cmd_op)
      OP_LOAD_STANDBY, OP_LOAD_BOTH: refuse = fading & (fade_preset == cmd_preset);
      OP_CROSSFADE:                  refuse = fading | (cmd_length > 4'd8);
      default:                       refuse = fading;
    endcase
  end

  assign accept = cmd_valid & (load_state == LOAD_IDLE) & ~refuse;

  // LOAD SEQUENCE
  // Lane reads own every cycle in which coef_read is high, and a load waits for the others.
  assign issue_read  = (load_state == LOAD_READ) & ~coef_read;
  assign issue_write = ((load_state == LOAD_MERGE) | (load_state == LOAD_WRITE)) & ~coef_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (accept && cmd_op == OP_LOAD_STANDBY) begin
            load_state <= LOAD_READ;
          end else if (accept && cmd_op == OP_LOAD_BOTH) begin
            load_state <= LOAD_WRITE;
          end
        end
        LOAD_READ: begin
          if (issue_read) begin
            load_state <= LOAD_WAIT_PIN;
          end
        end
        LOAD_WAIT_PIN: begin
          load_state <= LOAD_WAIT_MACRO;
        end
        LOAD_WAIT_MACRO: begin
          load_state <= LOAD_MERGE;
        end
        LOAD_MERGE: begin
          load_state <= issue_write ? LOAD_IDLE : LOAD_WRITE;
        end
        LOAD_WRITE: begin
          if (issue_write) begin
            load_state <= LOAD_IDLE;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // The command check puts this enable about six gates after a register. The crossfade and
  // active-half banks, whose enables add more logic to it, stay on the free-running clock.
  lateen_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_se),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_preset <= cmd_preset;
    load_index  <= cmd_index;
    load_value  <= cmd_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done    <= 1'b0;
      cmd_refused <= 1'b0;
    end else begin
      cmd_done    <= issue_write
                   | (cmd_valid & (load_state == LOAD_IDLE)
                      & (refuse | (cmd_op == OP_CROSSFADE) | (cmd_op == OP_SET_ACTIVE)));
      cmd_refused <= cmd_valid & (load_state == LOAD_IDLE) & refuse;
    end
  end

  // MEMORY PINS
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_chip_enable  <= 1'b0;
      sram_write_enable <= 1'b0;
    end else begin
      sram_chip_enable  <= coef_read | issue_read | issue_write;
      sram_write_enable <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_read) begin
      sram_address <= {frame_preset, coef_index};
    end else begin
      sram_address <= {load_preset, load_index};
    end
  end

  assign write_data_load = (load_state == LOAD_MERGE) | (accept & (cmd_op == OP_LOAD_BOTH));

  lateen_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (test_se),
    .gated_clk   (write_data_clk)
  );

  // The standby half is the one that the preset's active-half bit does not name.
  always_ff @(posedge write_data_clk) begin
    if (load_state == LOAD_MERGE) begin
      if (active_half[load_preset]) begin
        sram_write_data <= {coef_word[31:16], load_value};
      end else begin
        sram_write_data <= {load_value, coef_word[15:0]};
      end
    end else begin
      sram_write_data <= {cmd_value, cmd_value};
    end
  end

  always_ff @(posedge clk) begin
    coef_word <= sram_read_data;
  end

  // CROSSFADE AND ACTIVE HALVES
  assign alpha_next = fade_alpha + (9'd1 << (4'd8 - fade_length));

  always_ff @(posedge clk) begin
    if (rst) begin
      fading      <= 1'b0;
      fade_preset <= '0;
      fade_length <= '0;
      fade_alpha  <= '0;
      fade_final  <= 1'b0;
      fade_end    <= 1'b0;
      active_half <= '0;
    end else begin
      fade_end <= 1'b0;

      if (frame_start && fading) begin
        fade_alpha <= alpha_next;
        fade_final <= (alpha_next == 9'd256);
      end

      if (coef_frame_end && fading && fade_final) begin
        fading                   <= 1'b0;
        fade_alpha               <= '0;
        fade_final               <= 1'b0;
        fade_end                 <= 1'b1;
        active_half[fade_preset] <= ~active_half[fade_preset];
      end

      if (accept && cmd_op == OP_CROSSFADE) begin
        fading      <= 1'b1;
        fade_preset <= cmd_preset;
        fade_length <= cmd_length;
        fade_alpha  <= '0;
        fade_final  <= 1'b0;
      end

      if (accept && cmd_op == OP_SET_ACTIVE) begin
        active_half <= cmd_active;
      end
    end
  end

  // FRAME PARAMETERS
  lateen_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start | rst),
    .test_enable (test_se),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      frame_preset <= '0;
      frame_select <= 1'b0;
      frame_alpha  <= '0;
    end else begin
      frame_preset <= preset;
      frame_select <= active_half[preset];
      frame_alpha  <= (fading && fade_preset == preset) ? alpha_next : 9'd0;
    end
  end

  // The last taps of a frame are still in the blend when the next frame starts,
  // so select and alpha travel with the read data.
  always_ff @(posedge clk) begin
    select_pipe <= {select_pipe[1:0], frame_select};
    alpha_pipe  <= {alpha_pipe[1:0], frame_alpha};
  end

  assign coef_select = select_pipe[2];
  assign coef_alpha  = alpha_pipe[2];

endmodule
