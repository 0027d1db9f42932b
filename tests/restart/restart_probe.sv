// Same-cycle restarts of the phase lock loop, bound into the testbench
`timescale 1ns / 1ps

module restart_probe;

    // Synthesis keeps both strobes as flops named after their registers, so
    // on the netlist (GATE_NETLIST defined) the flops' output pins are read
`ifdef GATE_NETLIST
    `define SWITCH_RESTART kalij_bridge_tb.dut.\u_sequencer.lock_restart$_DFF_PP0_ .Q
    `define NOMINAL_LOADED kalij_bridge_tb.dut.\u_config.line_length_loaded$_DFF_PP0_ .Q
`else
    `define SWITCH_RESTART kalij_bridge_tb.dut.lock_restart
    `define NOMINAL_LOADED kalij_bridge_tb.dut.cfg_line_length_loaded
`endif

    initial kalij_bridge_tb.restart_probe = 1'b1;

    always @(posedge kalij_bridge_tb.core_clk) begin
        if (`SWITCH_RESTART === 1'b1 && `NOMINAL_LOADED === 1'b1) begin
            kalij_bridge_tb.restart_both++;
        end
        if (`SWITCH_RESTART === 1'b1) kalij_bridge_tb.switch_restart_cycle = kalij_bridge_tb.u_host.cycle;
        if (`NOMINAL_LOADED === 1'b1) kalij_bridge_tb.nominal_loaded_cycle = kalij_bridge_tb.u_host.cycle;
    end

endmodule

bind kalij_bridge_tb restart_probe u_restart_probe ();
