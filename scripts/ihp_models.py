# ============================================================================
# ihp_models.py  IHP cell and SRAM models as Icarus runs them
# ============================================================================

import os
import re

Q_DELAY_NS = 0.1


def cell_models(work):
    """The kit's models, rewritten into the work folder, and the files to compile.

    Specify blocks are dropped, because Icarus rejects their ifnone edge
    paths and leaves the timing checks' delayed_ nets undriven. Every
    register output gets 0.1 ns, because with zero-delay clock buffers and
    gates a register later on the tree would take its neighbour's new value.
    Compile with -DFUNCTIONAL for the SRAM's behavioural core.
    """
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as stream:
        source = stream.read()
    source = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
    source = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", source, flags=re.M)
    source = re.sub(r"\bdelayed_(\w+)", r"\1", source)

    def delay_outputs(module):
        if not re.search(r"\bihp_dff", module.group(0)):
            return module.group(0)
        return re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N),", rf"\1\2 #({Q_DELAY_NS}) (\3,",
                      module.group(0), flags=re.M)

    source = re.sub(r"^module\b.*?^endmodule", delay_outputs, source, flags=re.S | re.M)
    models = os.path.join(work, "sg13g2_stdcell_icarus.v")
    with open(models, "w") as stream:
        stream.write(source)

    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    return [models, os.path.join(cells, "sg13g2_udp.v"),
            os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
