# ----------------------------------------------------------------------
# checks.mk    Tool command lines of the project's own checks
# ----------------------------------------------------------------------

CHECK_THREADS := 4

# One layout session, with the script appended by the caller
CHECK_SESSION = laypnr -exit -no_splash -threads $(CHECK_THREADS)

# $(call check_session,script,log[,environment])
check_session = $(3) $(CHECK_SESSION) $(1) > $(2) 2>&1

# $(call check_sim,file_list,top,seed,log)
check_sim = poppy sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +seed=$(3) > $(4) 2>&1

# One bench run on one thread, from a build cache that runs side by side
# share: $(call bench_run,file_list,top,defines,cache,plusargs,log)
bench_run = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(addprefix -D,$(3)) \
    --cache $(4) --threads 1 --build-threads $(CHECK_THREADS) $(5) > $(6) 2>&1
