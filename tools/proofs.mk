# MUTANT PROOFS (eqcheck)
# Kept apart from tools.mk, whose hash is part of every layout stamp. WORK must be a real folder
# outside the repository, with no symbolic link on its path. Only an end proved or refuted for
# every mutant exits 0.
MUTANT_PROOFS = python3 tools/mutant_proofs.py --threads 4
