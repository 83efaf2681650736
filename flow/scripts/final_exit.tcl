# The final report's pictures of the top stop on a dummy clock load whose
# output has no net (GUI-0111) and never return, so the report ends here,
# after its figures and before the pictures.
exit
