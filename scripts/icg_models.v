// Clock gate models for gate-level simulation, from the Liberty state table.

// The enable latch is open while CLK is low. An unknown clock leaves the latch
// unknown unless it already holds the new enable.
`define ICG_MODEL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) \
      enable_latch = ENA | SE; \
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) \
      enable_latch = 1'bx; \
  assign GCLK = CLK & enable_latch; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx4_ASAP7_75t_L)
`ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`ICG_MODEL(ICGx5_ASAP7_75t_L)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx3_ASAP7_75t_SL)
`ICG_MODEL(ICGx4_ASAP7_75t_SL)
`ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx5_ASAP7_75t_SL)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx8DC_ASAP7_75t_SL)
