// Clock pulses of one gated register group

module gate_activity_group #(
    parameter string NAME = "group",
    parameter int    KIND = 0,
    parameter int    REGISTERS = 1,
    parameter int    ENTRY = 0
) (
    input wire                 clk,
    input wire [REGISTERS-1:0] register_clocks,
    input wire                 sram_enable,
    input wire                 sram_write,
    input wire                 framing_flop,
    input wire [3:0]           pointer_flops,
    input wire                 armed,
    input wire                 in_reset,
    input wire [31:0]          reset_events,
    input wire                 framing_idle,
    input wire [3:0]           pointer_idle,
    input wire [63:0]          edge_number
);

    localparam int READ = 0;
    localparam int WRITE_BACK = 1;
    localparam int FIFO_ENTRY = 2;
    localparam int MESSAGES = 5;

    // Pulses at each register's own clock pin
    int unsigned pulses [REGISTERS];
    int unsigned counted [REGISTERS];

    genvar index;

    for (index = 0; index < REGISTERS; index = index + 1) begin : g_register
        initial pulses[index] = 0;

        always @(posedge register_clocks[index]) begin
            pulses[index] <= pulses[index] + 1;
        end
    end

    initial begin
        for (int i = 0; i < REGISTERS; i++) begin
            counted[i] = 0;
        end
    end

    // Results
    int     failures = 0;
    longint judged = 0;
    longint loads = 0;
    longint reads = 0;
    longint writes = 0;
    longint pushes = 0;
    longint framing_openings = 0;
    longint reset_openings = 0;
    longint reset_skips = 0;

    // History of the references, sampled at the falling edge
    bit          read_before [2] = '{0, 0};
    logic [3:0]  pointer_before = '0;
    int unsigned reset_granted = 0;
    bit          reset_credit = 0;
    int          framing_credit = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= MESSAGES) begin
            $display("gate-activity: FAIL %s: %s at clk edge %0d", NAME, message, edge_number);
        end
        if (failures == MESSAGES) begin
            $display("gate-activity: FAIL %s: further failures are counted, not printed", NAME);
        end
    endtask

    // Judge the pulses of the last rising edge at the falling edge, when the
    // references are settled for the next one
    always @(negedge clk) begin
        int unsigned pulse;
        int unsigned other;
        bit          uneven;
        bit          read_now;
        bit          write_next;
        bit          framing;
        bit          step;
        logic [3:0]  pointer_now;

        pulse = pulses[0] - counted[0];
        uneven = 0;
        for (int i = 0; i < REGISTERS; i++) begin
            other = pulses[i] - counted[i];
            if (other != pulse && !uneven && armed) begin
                fail($sformatf("register %0d got %0d pulses and register 0 got %0d", i, other, pulse));
                uneven = 1;
            end
            counted[i] = pulses[i];
        end

        read_now = sram_enable && !sram_write;
        write_next = sram_enable && sram_write;
        framing = (framing_flop !== framing_idle);
        pointer_now = pointer_flops ^ pointer_idle;
        step = (pointer_before == 4'(ENTRY)) && (pointer_now == 4'(ENTRY + 1));

        // Grant one opening to each event: a framing error flagged now or at
        // the edge before, or a core reset anywhere in its window
        if (framing) begin
            framing_credit = 2;
        end
        if (reset_events != reset_granted) begin
            reset_granted = reset_events;
            reset_credit = 1;
        end

        if (armed) begin
            judged++;
            if (pulse > 1) begin
                fail($sformatf("%0d pulses in one cycle", pulse));
            end
            case (KIND)
                READ: begin
                    if (read_before[1]) begin
                        reads++;
                    end
                    if (pulse != 0 && read_before[1]) begin
                        loads++;
                    end else if (pulse == 0 && read_before[1]) begin
                        if (in_reset && reset_credit) begin
                            reset_credit = 0;
                            reset_skips++;
                        end else begin
                            fail("no load at the edge after a read");
                        end
                    end else if (pulse != 0) begin
                        fail("load with no read at the edge before");
                    end
                end
                WRITE_BACK: begin
                    if (write_next) begin
                        writes++;
                        if (pulse == 0) begin
                            fail("no pulse at the edge before a write");
                        end
                    end else if (pulse != 0) begin
                        if (framing_credit > 0) begin
                            framing_credit = 0;
                            framing_openings++;
                        end else if (in_reset && reset_credit) begin
                            reset_credit = 0;
                            reset_openings++;
                        end else begin
                            fail("pulse with no write at the next edge");
                        end
                    end
                end
                default: begin
                    if (step && (!in_reset || pulse != 0)) begin
                        pushes++;
                    end
                    if (in_reset) begin
                        // The pointer clears on the reset's first edge, which can
                        // look like a step from entry 15, and a push on that edge
                        // loads an entry without moving the pointer.
                        if (pulse != 0 && !step) begin
                            if (reset_credit) begin
                                reset_credit = 0;
                                reset_openings++;
                            end else begin
                                fail("pulse with no push during a core reset");
                            end
                        end
                    end else if (pulse != 0 && !step) begin
                        fail("pulse with no push");
                    end else if (pulse == 0 && step) begin
                        fail("push with no pulse");
                    end
                end
            endcase
        end

        if (!in_reset) begin
            reset_credit = 0;
        end
        if (framing_credit > 0) begin
            framing_credit--;
        end
        read_before[1] = read_before[0];
        read_before[0] = read_now;
        pointer_before = pointer_now;
    end

    // Fail a group that saw nothing to judge
    function automatic int idle();
        case (KIND)
            READ:       return reads == 0;
            WRITE_BACK: return writes == 0;
            default:    return pushes == 0;
        endcase
    endfunction

    function automatic string report();
        string status;
        string counts;
        string clocks;
        status = (failures == 0 && idle() == 0) ? "PASS" : "FAIL";
        clocks = "clocks";
        if (REGISTERS == 1) begin
            clocks = "clock";
        end
        case (KIND)
            READ: counts = $sformatf("%0d loads at %0d reads, %0d skipped in a core reset", loads, reads,
                                     reset_skips);
            WRITE_BACK: counts = $sformatf("%0d writes, %0d extra openings (%0d framing, %0d core reset)",
                                           writes, framing_openings + reset_openings, framing_openings,
                                           reset_openings);
            default: counts = $sformatf("%0d pushes, %0d extra openings in a core reset", pushes,
                                        reset_openings);
        endcase
        if (idle() != 0) begin
            counts = {counts, ", nothing to judge"};
        end
        return $sformatf("gate-activity: %s %s: %0d register %s, %0d edges judged, %s, %0d failures",
                         status, NAME, REGISTERS, clocks, judged, counts, failures);
    endfunction

endmodule
