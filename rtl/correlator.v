// Machakos-COR correlator top

module correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] sensor_count,
    input  wire        sensor_frame_start,
    input  wire        window_start,
    input  wire        window_stop,
    output wire [63:0] readout_data,
    output wire        readout_valid,
    input  wire        readout_ready,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    input  wire        scan_en,
    input  wire [39:0] scan_in,
    output wire [39:0] scan_out
);

`include "correlator_config.vh"

    localparam WORDS_PER_TILE = `CORRELATOR_TAPS_PER_COLUMN + 3;

    // Resets
    wire core_reset_n;
    wire ring_reset_n;

    reset_sync u_reset_core (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_reset_ring (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_reset_n)
    );

    // Distribute the core reset to each tile from its own register
    reg [7:0] tile_reset_n;

    always @(posedge clk) begin
        tile_reset_n <= {8{core_reset_n}};
    end

    // Sensor rows
    wire        frame_start;
    wire [63:0] tile_count;

    sensor_feeder u_sensor_feeder (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .sensor_count       (sensor_count),
        .sensor_frame_start (sensor_frame_start),
        .frame_start        (frame_start),
        .tile_count         (tile_count)
    );

    // Row count, framing and bank accesses
    wire       even_enable;
    wire       even_write;
    wire       even_write_ahead;
    wire [7:0] even_address;
    wire       odd_enable;
    wire       odd_write;
    wire       odd_write_ahead;
    wire [7:0] odd_address;
    wire       row_valid;
    wire       row_bank;
    wire       row_first;
    wire       row_last;
    wire       row_error;

    history_sequencer u_history_sequencer (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .frame_start  (frame_start),
        .even_enable  (even_enable),
        .even_write   (even_write),
        .even_write_ahead (even_write_ahead),
        .even_address (even_address),
        .odd_enable   (odd_enable),
        .odd_write    (odd_write),
        .odd_write_ahead (odd_write_ahead),
        .odd_address  (odd_address),
        .row_valid    (row_valid),
        .row_bank     (row_bank),
        .row_first    (row_first),
        .row_last     (row_last),
        .row_error    (row_error)
    );

    // Acquisition and windows
    wire        config_valid;
    wire [19:0] config_length;
    wire        status_clear;
    wire        readout_busy;
    wire [7:0]  tile_control_valid;
    wire [7:0]  tile_control_bank;
    wire [47:0] tile_control_frame;
    wire [7:0]  tile_control_restart;
    wire [7:0]  tile_control_copy;
    wire        window_copy;
    wire [63:0] header;
    wire        framing_error;
    wire        running;
    wire [7:0]  overrun_count;
    wire [7:0]  last_sequence;

    window_control u_window_control (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .window_start         (window_start),
        .window_stop          (window_stop),
        .row_valid            (row_valid),
        .row_first            (row_first),
        .row_last             (row_last),
        .row_error            (row_error),
        .row_bank             (row_bank),
        .config_valid         (config_valid),
        .config_length        (config_length),
        .status_clear         (status_clear),
        .readout_busy         (readout_busy),
        .tile_control_valid   (tile_control_valid),
        .tile_control_bank    (tile_control_bank),
        .tile_control_frame   (tile_control_frame),
        .tile_control_restart (tile_control_restart),
        .tile_control_copy    (tile_control_copy),
        .control_copy         (window_copy),
        .header               (header),
        .framing_error        (framing_error),
        .running              (running),
        .overrun_count        (overrun_count),
        .last_sequence        (last_sequence)
    );

    // Column bus, tile 0 west to tile 7 east
    wire [8:0]   column_valid;
    wire [26:0]  column_hop;
    wire [44:0]  column_index;
    wire [575:0] column_data;

    // Readout
    wire [4:0]  fifo_occupancy;
    wire        fifo_push;
    wire [63:0] fifo_push_data;

    readout_sequencer #(
        .WORDS_PER_TILE (WORDS_PER_TILE)
    ) u_readout_sequencer (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .window_copy    (window_copy),
        .header         (header),
        .fifo_occupancy (fifo_occupancy),
        .request_valid  (column_valid[0]),
        .request_hop    (column_hop[2:0]),
        .request_index  (column_index[4:0]),
        .column_valid   (column_valid[8]),
        .column_hop     (column_hop[26:24]),
        .column_index   (column_index[44:40]),
        .column_data    (column_data[575:512]),
        .push           (fifo_push),
        .push_data      (fifo_push_data),
        .busy           (readout_busy)
    );

    assign column_data[63:0] = 64'd0;

    readout_fifo u_readout_fifo (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .push          (fifo_push),
        .push_data     (fifo_push_data),
        .occupancy     (fifo_occupancy),
        .readout_ready (readout_ready),
        .readout_valid (readout_valid),
        .readout_data  (readout_data)
    );

    // Register ring
    wire [19:0] window_length;
    wire        config_write;
    wire        clear_request;
    wire [18:0] ring_status;

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .reset_n        (ring_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .status         (ring_status),
        .window_length  (window_length),
        .config_write   (config_write),
        .clear_request  (clear_request)
    );

    config_sync u_config_sync (
        .ring_clk      (ring_clk),
        .ring_reset_n  (ring_reset_n),
        .ring_port_n   (ring_rst_n),
        .config_write  (config_write),
        .clear_request (clear_request),
        .window_length (window_length),
        .ring_status   (ring_status),
        .clk           (clk),
        .core_reset_n  (core_reset_n),
        .config_valid  (config_valid),
        .config_length (config_length),
        .status_clear  (status_clear),
        .core_status   ({last_sequence, overrun_count, config_valid, running, framing_error})
    );

    // Scan chains of the top are stitched after placement
    assign scan_out[7:0] = 8'd0;

    // History banks and tiles
    wire [255:0] history_even_rd_0;
    wire [255:0] history_odd_rd_0;
    wire [255:0] history_even_wr_0;
    wire [255:0] history_odd_wr_0;

    history_bank u_bank_even_0 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_0),
        .read_data  (history_even_rd_0)
    );

    history_bank u_bank_odd_0 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_0),
        .read_data  (history_odd_rd_0)
    );

    correlator_tile u_tile_0 (
        .clk              (clk),
        .rst_n            (tile_reset_n[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .history_even_rd  (history_even_rd_0),
        .history_odd_rd   (history_odd_rd_0),
        .history_even_wr  (history_even_wr_0),
        .history_odd_wr   (history_odd_wr_0),
        .count            (tile_count[7:0]),
        .control_valid    (tile_control_valid[0]),
        .control_bank     (tile_control_bank[0]),
        .control_frame    (tile_control_frame[5:0]),
        .control_restart  (tile_control_restart[0]),
        .control_copy     (tile_control_copy[0]),
        .column_in_valid  (column_valid[0]),
        .column_in_hop    (column_hop[2:0]),
        .column_in_index  (column_index[4:0]),
        .column_in_data   (column_data[63:0]),
        .column_out_valid (column_valid[1]),
        .column_out_hop   (column_hop[5:3]),
        .column_out_index (column_index[9:5]),
        .column_out_data  (column_data[127:64])
    );

    wire [255:0] history_even_rd_1;
    wire [255:0] history_odd_rd_1;
    wire [255:0] history_even_wr_1;
    wire [255:0] history_odd_wr_1;

    history_bank u_bank_even_1 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_1),
        .read_data  (history_even_rd_1)
    );

    history_bank u_bank_odd_1 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_1),
        .read_data  (history_odd_rd_1)
    );

    correlator_tile u_tile_1 (
        .clk              (clk),
        .rst_n            (tile_reset_n[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .history_even_rd  (history_even_rd_1),
        .history_odd_rd   (history_odd_rd_1),
        .history_even_wr  (history_even_wr_1),
        .history_odd_wr   (history_odd_wr_1),
        .count            (tile_count[15:8]),
        .control_valid    (tile_control_valid[1]),
        .control_bank     (tile_control_bank[1]),
        .control_frame    (tile_control_frame[11:6]),
        .control_restart  (tile_control_restart[1]),
        .control_copy     (tile_control_copy[1]),
        .column_in_valid  (column_valid[1]),
        .column_in_hop    (column_hop[5:3]),
        .column_in_index  (column_index[9:5]),
        .column_in_data   (column_data[127:64]),
        .column_out_valid (column_valid[2]),
        .column_out_hop   (column_hop[8:6]),
        .column_out_index (column_index[14:10]),
        .column_out_data  (column_data[191:128])
    );

    wire [255:0] history_even_rd_2;
    wire [255:0] history_odd_rd_2;
    wire [255:0] history_even_wr_2;
    wire [255:0] history_odd_wr_2;

    history_bank u_bank_even_2 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_2),
        .read_data  (history_even_rd_2)
    );

    history_bank u_bank_odd_2 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_2),
        .read_data  (history_odd_rd_2)
    );

    correlator_tile u_tile_2 (
        .clk              (clk),
        .rst_n            (tile_reset_n[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[19:16]),
        .scan_out         (scan_out[19:16]),
        .history_even_rd  (history_even_rd_2),
        .history_odd_rd   (history_odd_rd_2),
        .history_even_wr  (history_even_wr_2),
        .history_odd_wr   (history_odd_wr_2),
        .count            (tile_count[23:16]),
        .control_valid    (tile_control_valid[2]),
        .control_bank     (tile_control_bank[2]),
        .control_frame    (tile_control_frame[17:12]),
        .control_restart  (tile_control_restart[2]),
        .control_copy     (tile_control_copy[2]),
        .column_in_valid  (column_valid[2]),
        .column_in_hop    (column_hop[8:6]),
        .column_in_index  (column_index[14:10]),
        .column_in_data   (column_data[191:128]),
        .column_out_valid (column_valid[3]),
        .column_out_hop   (column_hop[11:9]),
        .column_out_index (column_index[19:15]),
        .column_out_data  (column_data[255:192])
    );

    wire [255:0] history_even_rd_3;
    wire [255:0] history_odd_rd_3;
    wire [255:0] history_even_wr_3;
    wire [255:0] history_odd_wr_3;

    history_bank u_bank_even_3 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_3),
        .read_data  (history_even_rd_3)
    );

    history_bank u_bank_odd_3 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_3),
        .read_data  (history_odd_rd_3)
    );

    correlator_tile u_tile_3 (
        .clk              (clk),
        .rst_n            (tile_reset_n[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:20]),
        .scan_out         (scan_out[23:20]),
        .history_even_rd  (history_even_rd_3),
        .history_odd_rd   (history_odd_rd_3),
        .history_even_wr  (history_even_wr_3),
        .history_odd_wr   (history_odd_wr_3),
        .count            (tile_count[31:24]),
        .control_valid    (tile_control_valid[3]),
        .control_bank     (tile_control_bank[3]),
        .control_frame    (tile_control_frame[23:18]),
        .control_restart  (tile_control_restart[3]),
        .control_copy     (tile_control_copy[3]),
        .column_in_valid  (column_valid[3]),
        .column_in_hop    (column_hop[11:9]),
        .column_in_index  (column_index[19:15]),
        .column_in_data   (column_data[255:192]),
        .column_out_valid (column_valid[4]),
        .column_out_hop   (column_hop[14:12]),
        .column_out_index (column_index[24:20]),
        .column_out_data  (column_data[319:256])
    );

    wire [255:0] history_even_rd_4;
    wire [255:0] history_odd_rd_4;
    wire [255:0] history_even_wr_4;
    wire [255:0] history_odd_wr_4;

    history_bank u_bank_even_4 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_4),
        .read_data  (history_even_rd_4)
    );

    history_bank u_bank_odd_4 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_4),
        .read_data  (history_odd_rd_4)
    );

    correlator_tile u_tile_4 (
        .clk              (clk),
        .rst_n            (tile_reset_n[4]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[27:24]),
        .scan_out         (scan_out[27:24]),
        .history_even_rd  (history_even_rd_4),
        .history_odd_rd   (history_odd_rd_4),
        .history_even_wr  (history_even_wr_4),
        .history_odd_wr   (history_odd_wr_4),
        .count            (tile_count[39:32]),
        .control_valid    (tile_control_valid[4]),
        .control_bank     (tile_control_bank[4]),
        .control_frame    (tile_control_frame[29:24]),
        .control_restart  (tile_control_restart[4]),
        .control_copy     (tile_control_copy[4]),
        .column_in_valid  (column_valid[4]),
        .column_in_hop    (column_hop[14:12]),
        .column_in_index  (column_index[24:20]),
        .column_in_data   (column_data[319:256]),
        .column_out_valid (column_valid[5]),
        .column_out_hop   (column_hop[17:15]),
        .column_out_index (column_index[29:25]),
        .column_out_data  (column_data[383:320])
    );

    wire [255:0] history_even_rd_5;
    wire [255:0] history_odd_rd_5;
    wire [255:0] history_even_wr_5;
    wire [255:0] history_odd_wr_5;

    history_bank u_bank_even_5 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_5),
        .read_data  (history_even_rd_5)
    );

    history_bank u_bank_odd_5 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_5),
        .read_data  (history_odd_rd_5)
    );

    correlator_tile u_tile_5 (
        .clk              (clk),
        .rst_n            (tile_reset_n[5]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[31:28]),
        .scan_out         (scan_out[31:28]),
        .history_even_rd  (history_even_rd_5),
        .history_odd_rd   (history_odd_rd_5),
        .history_even_wr  (history_even_wr_5),
        .history_odd_wr   (history_odd_wr_5),
        .count            (tile_count[47:40]),
        .control_valid    (tile_control_valid[5]),
        .control_bank     (tile_control_bank[5]),
        .control_frame    (tile_control_frame[35:30]),
        .control_restart  (tile_control_restart[5]),
        .control_copy     (tile_control_copy[5]),
        .column_in_valid  (column_valid[5]),
        .column_in_hop    (column_hop[17:15]),
        .column_in_index  (column_index[29:25]),
        .column_in_data   (column_data[383:320]),
        .column_out_valid (column_valid[6]),
        .column_out_hop   (column_hop[20:18]),
        .column_out_index (column_index[34:30]),
        .column_out_data  (column_data[447:384])
    );

    wire [255:0] history_even_rd_6;
    wire [255:0] history_odd_rd_6;
    wire [255:0] history_even_wr_6;
    wire [255:0] history_odd_wr_6;

    history_bank u_bank_even_6 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_6),
        .read_data  (history_even_rd_6)
    );

    history_bank u_bank_odd_6 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_6),
        .read_data  (history_odd_rd_6)
    );

    correlator_tile u_tile_6 (
        .clk              (clk),
        .rst_n            (tile_reset_n[6]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[35:32]),
        .scan_out         (scan_out[35:32]),
        .history_even_rd  (history_even_rd_6),
        .history_odd_rd   (history_odd_rd_6),
        .history_even_wr  (history_even_wr_6),
        .history_odd_wr   (history_odd_wr_6),
        .count            (tile_count[55:48]),
        .control_valid    (tile_control_valid[6]),
        .control_bank     (tile_control_bank[6]),
        .control_frame    (tile_control_frame[41:36]),
        .control_restart  (tile_control_restart[6]),
        .control_copy     (tile_control_copy[6]),
        .column_in_valid  (column_valid[6]),
        .column_in_hop    (column_hop[20:18]),
        .column_in_index  (column_index[34:30]),
        .column_in_data   (column_data[447:384]),
        .column_out_valid (column_valid[7]),
        .column_out_hop   (column_hop[23:21]),
        .column_out_index (column_index[39:35]),
        .column_out_data  (column_data[511:448])
    );

    wire [255:0] history_even_rd_7;
    wire [255:0] history_odd_rd_7;
    wire [255:0] history_even_wr_7;
    wire [255:0] history_odd_wr_7;

    history_bank u_bank_even_7 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (even_enable),
        .write      (even_write),
        .write_ahead (even_write_ahead),
        .address    (even_address),
        .write_data (history_even_wr_7),
        .read_data  (history_even_rd_7)
    );

    history_bank u_bank_odd_7 (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (odd_enable),
        .write      (odd_write),
        .write_ahead (odd_write_ahead),
        .address    (odd_address),
        .write_data (history_odd_wr_7),
        .read_data  (history_odd_rd_7)
    );

    correlator_tile u_tile_7 (
        .clk              (clk),
        .rst_n            (tile_reset_n[7]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[39:36]),
        .scan_out         (scan_out[39:36]),
        .history_even_rd  (history_even_rd_7),
        .history_odd_rd   (history_odd_rd_7),
        .history_even_wr  (history_even_wr_7),
        .history_odd_wr   (history_odd_wr_7),
        .count            (tile_count[63:56]),
        .control_valid    (tile_control_valid[7]),
        .control_bank     (tile_control_bank[7]),
        .control_frame    (tile_control_frame[47:42]),
        .control_restart  (tile_control_restart[7]),
        .control_copy     (tile_control_copy[7]),
        .column_in_valid  (column_valid[7]),
        .column_in_hop    (column_hop[23:21]),
        .column_in_index  (column_index[39:35]),
        .column_in_data   (column_data[511:448]),
        .column_out_valid (column_valid[8]),
        .column_out_hop   (column_hop[26:24]),
        .column_out_index (column_index[44:40]),
        .column_out_data  (column_data[575:512])
    );

endmodule
