# Markers of sign-off's routing check between two nets that release 1.0 routed
# and the ECO left as they were, which the ECO's own checker reads among many of
# its own in the same area (runs/r22). Once the routed nets are clean, each net
# named first is routed again in a mending round of its own, with the second
# kept as a routed net.
# outline        net to route again   neighbour
kernite_pca      _12674_              net16604
