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
