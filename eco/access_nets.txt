# Untouched nets that the ECO route tears up and then finds a pin of without an access point;
# the ECO stage routes them again from the start
register_config\[84\]
