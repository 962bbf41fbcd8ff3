// Store drain sequencer
module lsu_drain (
  input  logic        clk,
  input  logic        rst_n,

  // store queue head
  input  logic        drain_valid,
  input  logic [15:0] drain_mask,
  output logic        drain_done,

  // tag row check and hold
  output logic        check_valid,
  output logic        check_overdue,
  input  logic        check_grant,
  input  logic        check_writable,
  output logic        check_release,

  // data bank access
  output logic        access_valid,
  output logic        access_write,
  output logic        access_load,
  input  logic        access_grant,

  // ownership request to the miss unit
  output logic        own_valid,
  input  logic        own_accept,
  input  logic [1:0]  own_mshr,
  input  logic [3:0]  mshr_done
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    WAIT,
    RESULT,
    ACCESS,
    MERGE,
    DONE,
    OWN,
    SLEEP
  } step_t;

  step_t      step;
  logic       merged;
  logic [4:0] wait_count;
  logic [1:0] sleep_mshr;
  logic       full;

  assign full = &drain_mask;

  // access the data bank once the row check has found E or M
  assign access_valid = (step == RESULT && check_writable) || step == ACCESS;
  assign access_write = full || merged;
  assign access_load = step == WAIT && full;

  assign check_valid = step == CHECK;
  assign check_release = step == DONE;
  assign own_valid = step == OWN;
  assign drain_done = step == DONE;

  // step through check, data access and ownership requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (drain_valid) begin
            step <= CHECK;
          end
        end
        CHECK: begin
          if (check_grant) begin
            step <= WAIT;
          end
        end
        WAIT: begin
          step <= RESULT;
        end
        RESULT, ACCESS: begin
          if (!access_valid) begin
            step <= OWN;
          end else if (access_grant) begin
            step <= access_write ? DONE : MERGE;
          end else begin
            step <= ACCESS;
          end
        end
        MERGE: begin
          step <= ACCESS;
        end
        OWN: begin
          if (own_accept) begin
            step <= mshr_done[own_mshr] ? CHECK : SLEEP;
          end
        end
        SLEEP: begin
          if (mshr_done[sleep_mshr]) begin
            step <= CHECK;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // remember that the merged granule waits in the data control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged <= 1'b0;
    end else if (step == MERGE) begin
      merged <= 1'b1;
    end else if (step == DONE) begin
      merged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step == OWN) begin
      sleep_mshr <= own_mshr;
    end
  end

  // count the head's wait up to 16 cycles
  always_ff @(posedge clk) begin
    if (!rst_n || step == DONE) begin
      wait_count <= '0;
    end else if (drain_valid && !wait_count[4]) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign check_overdue = wait_count[4];

endmodule
