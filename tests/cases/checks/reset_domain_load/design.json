{
  "top": "reset_domain_load",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_sync_plain.sv",
    "tests/cases/checks/reset_domain_load/reset_domain_load.sv"
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram7_256x32"
  ]
}
