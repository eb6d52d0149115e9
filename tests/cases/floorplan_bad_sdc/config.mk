include flow/ingress/config.mk

export SDC_FILE = tests/cases/floorplan_bad_sdc/ingress.sdc
