// Transmit window gate

module fhr_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,
  input  logic [31:0] time_value,
  input  logic        time_valid,
  input  logic        head_valid,
  output logic        head_ready,
  input  logic        head_desc,
  input  logic [63:0] head_data,
  input  logic [7:0]  head_keep,
  input  logic        head_last,
  input  logic        head_abort,
  input  logic        out_idle,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic        out_abort,
  output logic [2:0]  frame_eaxc,
  output logic [31:0] late_count
);

  typedef enum logic [1:0] {
    WAIT_WINDOW,
    SEND,
    DROP
  } state_t;

  state_t      state;
  logic        open_reached;
  logic        close_passed;
  logic        window_head;
  logic        release_frame;
  logic        late;

  // compare modulo 2^32: a is before b when a - b is negative
  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return signed'(a - b) < 0;
  endfunction

  assign open_reached = ~earlier(time_value, head_data[31:0]);
  assign close_passed = earlier(head_data[63:32], time_value);

  // Decide only once the egress has handed every beat of the frame ahead to
  // the MAC. A section released earlier would wait in the egress while the
  // MAC holds that frame's tail, and could be offered after its close.
  assign window_head = state == WAIT_WINDOW && head_valid && head_desc && out_idle;
  assign late = window_head && time_valid && close_passed;
  assign release_frame = window_head && time_valid && !close_passed && open_reached;

  // Entries other than a window entry are dropped while no frame is open.
  always_comb begin
    case (state)
      SEND:    head_ready = out_ready;
      DROP:    head_ready = 1'b1;
      default: head_ready = late || release_frame || !head_desc;
    endcase
  end

  assign out_valid = state == SEND && head_valid;
  assign out_data = head_data;
  assign out_keep = head_keep;
  assign out_last = head_last;
  assign out_abort = head_abort;

  // step through window, frame and drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_WINDOW;
    end else begin
      case (state)
        WAIT_WINDOW: begin
          if (late) begin
            state <= DROP;
          end else if (release_frame) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (head_valid && out_ready && head_last) begin
            state <= WAIT_WINDOW;
          end
        end
        DROP: begin
          if (head_valid && head_last) begin
            state <= WAIT_WINDOW;
          end
        end
        default: begin
          state <= WAIT_WINDOW;
        end
      endcase
    end
  end

  // eAxC of the frame being sent, carried in the window entry's keep bits
  always_ff @(posedge clk) begin
    if (release_frame) begin
      frame_eaxc <= head_keep[2:0];
    end
  end

  // count late frames
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      late_count <= '0;
    end else if (rst_n && late) begin
      late_count <= late_count + 1'b1;
    end
  end

endmodule
