CHECK_THREADS ?= 4

# $(1) file list, $(2) top; exits non-zero on $error
check_simulate = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2)

# $(1) script; the script reads its paths from the environment
check_layout = laypnr -threads $(CHECK_THREADS) -exit $(1)
