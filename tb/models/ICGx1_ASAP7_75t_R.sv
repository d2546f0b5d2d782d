// Integrated clock gate model

// Output edges of every gate, by instance name, for the testbench's gate checks
package clock_gate_edges;
    string  names [$];
    longint counts [$];

    function automatic int enroll(string name);
        names.push_back(name);
        counts.push_back(0);
        return names.size() - 1;
    endfunction
endpackage

module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    // Pass the enable while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

    // Count the edges that pass
    int edge_index = clock_gate_edges::enroll($sformatf("%m"));

    always @(posedge GCLK) begin
        clock_gate_edges::counts[edge_index]++;
    end

endmodule
