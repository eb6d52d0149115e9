include flow/ingress/config.mk

# Routes on M7, which the partition leaves to the top.
export MAX_ROUTING_LAYER = M7
