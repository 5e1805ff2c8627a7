# ==============================================================================
# cell_models.py : kit cell models for simulations without timing
# ==============================================================================

import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def drop_modules(text, names):
    for name in names:
        text = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", "", text,
                      flags=re.MULTILINE | re.DOTALL)
    return text


# Kit models, less the cells that own models replace. Flop and latch outputs
# get a delay of one step, so that a register behind a deeper branch of the
# clock tree still takes its neighbour's old value in a simulation without
# timing.
def copy_cell_models(cell_models, own_models, out):
    own = set()
    for path in own_models:
        own.update(MODULE.findall(pathlib.Path(path).read_text()))
    models = []
    for path in sorted(pathlib.Path(cell_models).glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = drop_modules(path.read_text(), own)
        text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
        copy = pathlib.Path(out) / path.name
        copy.write_text(text)
        models.append(copy)
    if not models:
        sys.exit(f"no cell models in {cell_models}")
    return models
