# Simulator command lines of the own checks

# Four states from X with the kit's cell models. Specify blocks are left
# out, so every cell switches at once and the timing checks stay silent.
# {top} and {files} are filled in by the check.
CHECK_SIM = poppy sim -nospecify --seed 1 --top {top} -f {files}
