# ----------------------------------------------------------------------------
# make_singular_plane.py  Solver core copy with a free singular plane
# ----------------------------------------------------------------------------

# fpf_solver_core_plane.sv has the output out_plane_free beside out_plane.
# It is the plane of the mutant, whose singular plane has the input
# free_plane as bits 59 to 0 instead of 0, which holds every mutant of a
# constant bit of that plane. The mutant changes no register, so both
# planes come from the same stage registers.
source = open("fpf_solver_core.sv").read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


plane = "  assign out_plane  = stage6.singular ? {1'b1, 60'd0} : {1'b0, coefficient[2], coefficient[1], coefficient[0]};\n"
text = replace(source, "  output logic [60:0]  out_plane\n);",
               "  output logic [60:0]  out_plane,\n  input  logic [59:0]  free_plane,\n  output logic [60:0]  out_plane_free\n);")
text = replace(text, plane, plane + plane.replace("out_plane  =", "out_plane_free =").replace("60'd0", "free_plane"))
text = replace(text, "module fpf_solver_core #(", "module fpf_solver_core_plane #(")
open("fpf_solver_core_plane.sv", "w").write(text)
