# At normal effort the router's setup repair sets a patch's few failing ends apart as far behind
# the rest and stops on its area price, which left release 1.1's patch 39 ps short before routing.
# High effort buffers the patch's nets until they meet.
set_effort high
