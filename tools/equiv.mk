# EQUIVALENCE
EQUIV_COMMAND := python3 tools/equiv_run.py
EQUIV_INPUTS := tools/equiv_run.py tools/equiv_job.yaml
