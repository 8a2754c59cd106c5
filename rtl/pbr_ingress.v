// Port ingress
module pbr_ingress (
    input  wire         clk_root,
    input  wire         clk_always,
    input  wire         clk_port,
    input  wire         scan_en,
    input  wire         reset,
    input  wire         ready_q,
    input  wire         pc_valid,
    input  wire         pc_vc,
    input  wire [127:0] pc_hdr,
    input  wire         pc_link_up,
    output reg          pc_ready,
    output reg          link_q,
    output reg          wake_q,
    output reg          s1_valid,
    output reg  [2:0]   s1_sq,
    output reg  [127:0] s1_hdr,
    input  wire         cfg_map_we,
    input  wire         cfg_pid_we,
    input  wire [3:0]   cfg_key,
    input  wire [12:0]  cfg_wdata,
    output wire [12:0]  cfg_map_rdata,
    output wire [11:0]  cfg_pid
);

wire header_clock;
reg [127:0] header_q;
reg valid_q;
reg vc_q;
reg ready_seen_q;
reg link_port_q;
reg [207:0] map_table;
reg [11:0] port_pid;

// header register clock
pbr_clock_gate u_header_gate (
    .clk       (clk_root),
    .enable    (pc_valid),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
);

// header pin register
always @(posedge header_clock) begin
    header_q <= pc_hdr;
end

// control pin registers
// These take no reset, to keep logic off the pin paths. They load the pins
// at every edge of the reset.
always @(posedge clk_always) begin
    valid_q <= pc_valid;
    vc_q <= pc_vc;
    link_q <= pc_link_up;
end

// acceptance at edge 0
wire offered = pc_valid & pc_link_up & pc_ready;
wire accepted = valid_q & link_q & ready_seen_q;
wire link_changed = link_q ^ link_port_q;

// ready and wake
// wake_q covers edge 1 from the pins and edge 2 from the registered
// acceptance, because the queue learns of s1_valid only after edge 1.
always @(posedge clk_always) begin
    if (reset) begin
        pc_ready <= 1'b0;
        ready_seen_q <= 1'b0;
        wake_q <= 1'b0;
    end else begin
        pc_ready <= ready_q;
        ready_seen_q <= pc_ready;
        wake_q <= offered | accepted | link_changed;
    end
end

// link as seen by the port region
always @(posedge clk_port) begin
    if (reset)
        link_port_q <= 1'b0;
    else
        link_port_q <= link_q;
end

// HBR translation
wire [3:0] hbr_key = header_q[99:96];
wire [12:0] map_entry = map_table[13*hbr_key +: 13];
wire translate = ~header_q[100] & map_entry[12];
wire [127:0] translated = translate ? {map_entry[11:0], port_pid, header_q[103:101], 1'b1, header_q[99:0]} : header_q;

// stage S1
always @(posedge clk_port) begin
    if (reset)
        s1_valid <= 1'b0;
    else
        s1_valid <= accepted;
end

always @(posedge clk_port) begin
    if (accepted) begin
        s1_sq <= {header_q[103:102], vc_q};
        s1_hdr <= translated;
    end
end

// map and port ID writes
integer key;

always @(posedge clk_port) begin
    if (reset) begin
        map_table <= 208'd0;
        port_pid <= 12'd0;
    end else begin
        for (key = 0; key < 16; key = key + 1) begin
            if (cfg_map_we && cfg_key == key[3:0])
                map_table[13*key +: 13] <= cfg_wdata;
        end
        if (cfg_pid_we)
            port_pid <= cfg_wdata[11:0];
    end
end

// register reads
assign cfg_map_rdata = map_table[13*cfg_key +: 13];
assign cfg_pid = port_pid;

endmodule
