// Reference model of the controller's schedule and the USB packet types the testbench shares

package uhc_model_pkg;
  `include "usb_crc.svh"
  `include "usb_packet.svh"
  `include "usb_endpoint.svh"
  `include "ehci_memory.svh"
  `include "ehci_qtd.svh"
  `include "ehci_model.svh"
endpackage
