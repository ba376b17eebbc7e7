# ==============================================================================
#  eco_gds.py    ECO DEF merged with the cells' GDS, SLVT included
# ==============================================================================

import glob

# The base's merge script reads the LVT and RVT views alone, and stays as the
# base flow runs it. It runs here unchanged, with each of its view patterns
# widened to the SLVT flavour.
base_glob = glob.glob


def glob_with_slvt(pattern, **options):
    paths = base_glob(pattern, **options)
    if "_[LR]_" in pattern:
        paths += base_glob(pattern.replace("_[LR]_", "_SL_"), **options)
    return paths


glob.glob = glob_with_slvt
with open("flow/gds.py") as script:
    exec(compile(script.read(), "flow/gds.py", "exec"))
