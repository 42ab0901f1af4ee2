# ----------------------------------------------------------------------------
# make_port_hold.py  Register port copy with a changed write data hold
# ----------------------------------------------------------------------------

# fpf_regport_hold.sv holds bit 7 of the write data register at 1 whenever
# the register is not loaded or cleared, the mutant.
source = open("fpf_regport.sv").read()

load = "      req_wdata_q  <= reg_wdata;\n"
hold = "  assign req_wdata  = req_wdata_q;\n"
assert source.count(load) == 1 and source.count(hold) == 1

mutant = source.replace("      pending_q    <= 1'b1;\n    end else if (complete) begin\n",
                        "      pending_q    <= 1'b1;\n    end else if (complete) begin\n"
                        "      req_wdata_q[7] <= 1'b1;\n", 1)
assert mutant != source
# The other branches that keep the register also take bit 7 to 1
mutant = mutant.replace("    end else if (ack_q && !reg_req) begin\n      ack_q <= 1'b0;\n    end\n",
                        "    end else if (ack_q && !reg_req) begin\n      ack_q <= 1'b0;\n      req_wdata_q[7] <= 1'b1;\n"
                        "    end else begin\n      req_wdata_q[7] <= 1'b1;\n    end\n", 1)
assert mutant.count("req_wdata_q[7] <= 1'b1;") == 3
open("fpf_regport_hold.sv", "w").write(mutant.replace("module fpf_regport (", "module fpf_regport_hold ("))
